rtl/gardant_rx_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/reg_apb_side.sv
rtl/reg_core_side.sv
rtl/reg_file.sv
rtl/reg_block.sv
tb/models/sg13g2_slgcp_1.v
tests/unit/reg_tb.sv
