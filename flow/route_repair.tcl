# Repair on extracted wires, each corner on its own RC, and rerouting of the
# nets that it touched

source flow/settings.tcl
source tools/layout_hooks.tcl

read_corner_views
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_mode_constraints

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_corner_spef $build/route/$design.spef

set reports $build/repair
report_stage_slacks $reports/timing_before_repair.rpt

# repair
# Fill makes way for the new cells and is laid again afterwards. Slew and
# load are repaired ahead of timing.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_stage_slacks $reports/timing_after_repair.rpt
check_shift_mode
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
check_overflow $route_log
route_detailed $reports/drc.rpt

# antennas on the new wires
if {[check_antennas] > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  route_detailed $reports/drc.rpt
}

# fill, with the ECO room opened
open_eco_room [ord::get_db_block]
filler_placement $fill_cells
global_connect
check_placement -verbose

count_route_violations $reports/drc.rpt
report_notch_vias $reports/notch_vias.rpt
check_antennas -report_file $reports/antenna.rpt
report_cell_usage > $reports/cells.rpt

write_db $build/repair/$design.odb
write_def $build/repair/$design.def
