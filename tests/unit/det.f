rtl/gardant_rx_pkg.sv
rtl/est_tables_pkg.sv
rtl/det_branch_metric.sv
rtl/det_acs_unit.sv
rtl/det_trellis.sv
rtl/det_soft.sv
rtl/det_output.sv
rtl/det_detector.sv
tests/unit/det_tb.sv
