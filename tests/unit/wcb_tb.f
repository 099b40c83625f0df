rtl/gardant_rx_pkg.sv
rtl/wcb_divider.sv
rtl/wcb_weight_engine.sv
rtl/cov_tracker.sv
rtl/wcb_combiner.sv
tests/unit/wcb_tb.sv
