# Placement: global placement, scan stitching, repair and legalization

source flow/settings.tcl
source flow/scan.tcl

read_views
read_db $build/pdn/$design.odb
read_flow_constraints

source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# first global placement
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad

# scan chains by location
stitch_scan_chains

# Port buffers go in after stitching, because the chains join the scan
# ports' own nets and would pass a buffer put in earlier.
buffer_ports -inputs -outputs
set test_mode_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
insert_buffer -net [get_nets test_mode] -buffer_cell $test_mode_buffer \
  -buffer_name test_mode_port_buffer -net_name test_mode_buffered
global_placement -incremental -density $place_density -pad_left $place_pad -pad_right $place_pad

# repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# supplies of the placed cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set reports $build/place
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set report [open $reports/unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  error "place: unconstrained endpoints\n$unconstrained"
}
report_worst_slack -max > $reports/timing.rpt
report_tns >> $reports/timing.rpt
report_worst_slack -min >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v
