# gardant_rx-metal functional mode, copied from constraints/func.sdc by make metal-views and make metal-handoff
# gardant_rx, functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 9.92 [get_ports clk_core]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]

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

# Functional mode: scan shift off, clock gates and reset synchronizers in
# normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# scan ports on clk_core, a quarter period
set_input_delay {*}$core -max 2.48 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.48 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# APB, north edge
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 8.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# scan chain 7 on pclk, a quarter period
set_input_delay {*}$apb -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets are asynchronous to their clocks and are released through a
# two-flop synchronizer, so each gets a one-period bound and no hold check.
set_max_delay 9.92 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# register bridge, pclk to clk_core
# The request enters a two-flop synchronizer on clk_core. It is bounded to one
# core period, and its hold check is void because the clocks are asynchronous.
set_max_delay 9.92 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_reg.u_core.u_sync_*.stage*}]
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_reg.u_core.u_sync_*.stage*}]
# Held address and write data are stable from before the request until the
# acknowledge returns, so the core samples them settled. The bound keeps them
# within one core period of the request.
set_max_delay 9.92 -ignore_clock_latency -from [get_cells {u_reg.u_apb.held_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_reg.u_apb.held_*}] -to [get_clocks clk_core]

# register bridge, clk_core to pclk
# Acknowledge, core-ready and interrupt level enter two-flop synchronizers on
# pclk. Bounded to one core period, no hold check, as above.
set_max_delay 9.92 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_reg.u_apb.u_sync_*.stage*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_reg.u_apb.u_sync_*.stage*}]
# Held read data loads only while the APB side waits for the acknowledge, so
# it is settled when pclk samples it.
set_max_delay 9.92 -ignore_clock_latency -from [get_cells {u_reg.u_core.held_rdata*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_reg.u_core.held_rdata*}] -to [get_clocks pclk]
