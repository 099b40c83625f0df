# gardant_rx-eco scan test, copied from constraints/shift.sdc by make eco-views and make eco-handoff
# gardant_rx, scan test mode: shift and capture at 25 MHz

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# pclk
create_clock -name pclk -period 40.0 [get_ports pclk]

# all clocks
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode: every clock gate is held open by its test enable, and both reset
# pins reach the flops past their synchronizers. scan_en stays free, so that
# shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# samples, west edge
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4.5 [get_ports {smp_valid smp_data[*] smp_carrier[*] smp_slot[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_data[*] smp_carrier[*] smp_slot[*]}]

# soft bits, east edge
set_input_delay {*}$core -max 5.0 [get_ports soft_ready]
set_input_delay {*}$core -min 0.0 [get_ports soft_ready]
set_output_delay {*}$core -max 5.0 [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {soft_valid soft_data[*]}]

# tester ports on clk_core
# rst_core_n is timed like the other tester inputs here, so that recovery and
# removal are checked at every flop that it resets in test mode.
set_input_delay {*}$core -max 10.0 [get_ports {scan_en rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# APB, north edge
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 8.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# tester ports on pclk
# scan_en also enables chain 7, so it has the same budget on pclk.
set_input_delay {*}$apb -max 10.0 [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb -add_delay -max 10.0 [get_ports scan_en]
set_input_delay {*}$apb -add_delay -min 0.0 [get_ports scan_en]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# scan_en across the clocks
# Each budget of scan_en counts from its own clock's mean arrival, and pclk's
# tree is far shorter than clk_core's, so its arrival lies ahead at slow. The
# clk_core flops are held against their own budget, so their hold check
# against the pclk budget is void.
set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]

# register bridge, pclk to clk_core
# The request enters a two-flop synchronizer on clk_core. It is bounded to one
# core period, and its hold check is void because the clocks are asynchronous.
# The bound names the D pins alone, because scan_en also reaches these flops
# and is timed against its own budgets.
set_max_delay 9.92 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_reg.u_core.u_sync_*.stage*/D}]
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_reg.u_core.u_sync_*.stage*/D}]
# Held address and write data are stable from before the request until the
# acknowledge returns, so the core samples them settled. The bound keeps them
# within one core period of the request.
set_max_delay 9.92 -ignore_clock_latency -from [get_cells {u_reg.u_apb.held_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_reg.u_apb.held_*}] -to [get_clocks clk_core]

# register bridge, clk_core to pclk
# Acknowledge, core-ready and interrupt level enter two-flop synchronizers on
# pclk. Bounded to one core period at their D pins, no hold check, as above.
set_max_delay 9.92 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_reg.u_apb.u_sync_*.stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_reg.u_apb.u_sync_*.stage*/D}]
# Held read data loads only while the APB side waits for the acknowledge, so
# it is settled when pclk samples it.
set_max_delay 9.92 -ignore_clock_latency -from [get_cells {u_reg.u_core.held_rdata*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_reg.u_core.held_rdata*}] -to [get_clocks pclk]
