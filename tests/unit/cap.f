rtl/gardant_rx_pkg.sv
rtl/clock_gate.sv
rtl/cap_capture.sv
tb/models/sg13g2_slgcp_1.v
tests/unit/cap_tb.sv
