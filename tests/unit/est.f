rtl/gardant_rx_pkg.sv
rtl/est_tables_pkg.sv
rtl/est_narrow.sv
rtl/est_sample_store.sv
rtl/est_estimate_ring.sv
rtl/est_datapath.sv
rtl/est_estimator.sv
tests/unit/est_tb.sv
