rtl/gardant_rx_pkg.sv
rtl/wcb_divider.sv
rtl/wcb_weight_engine.sv
tests/unit/wce_tb.sv
