# Clock tree, then setup and hold repair against the tree

source flow/settings.tcl
source tools/layout_hooks.tcl

read_corner_views
read_db $build/place/$design.odb
read_mode_constraints

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# tree
# The root clock gate u_cg_core and the SRAM clock pins both hang on the
# ungated net, so the SRAMs are clocked ahead of the gate as the netlist
# has it. The builder balances the gated branch against the rest.
build_clock_tree $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr

# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
read_mode_constraints

source flow/scan.tcl
restitch_scan_chains

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect

# reports
estimate_parasitics -placement
set reports $build/cts
report_clock_latency -clock clk_core > $reports/latency.rpt
report_clock_skew -clock clk_core >> $reports/latency.rpt
report_stage_slacks $reports/timing.rpt
check_shift_mode
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack > $reports/hold_paths.rpt
report_cell_usage > $reports/cells.rpt

write_db $build/cts/$design.odb
write_def $build/cts/$design.def
