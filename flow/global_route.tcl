# Global routing, repair on routed estimates and antenna diodes

source flow/settings.tcl

read_corner_views
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_mode_constraints

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal1 keep-out round the macros
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keepout [expr {round($macro_metal1_keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}

set reports $build/grt
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -verbose]
check_overflow $route_log

# repair on the global routes
estimate_parasitics -global_routing
report_stage_slacks $reports/timing_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
check_overflow $route_log

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
report_stage_slacks $reports/timing.rpt
check_shift_mode
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack > $reports/hold_paths.rpt
check_antennas -report_file $reports/antenna.rpt
report_cell_usage > $reports/cells.rpt

write_db $build/grt/$design.odb
write_def $build/grt/$design.def
