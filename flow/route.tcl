# Fill and detailed routing

source flow/settings.tcl
source tools/layout_hooks.tcl

read_corner_views
read_db $build/grt/$design.odb
set ::clock_tree_built 1
read_flow_constraints

source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# routing
set reports $build/route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# hold on extracted wires
# The estimates of the earlier stages read some SRAM data inputs up to
# 0.06 ns longer than extraction does, so hold is repaired once more here.
# Fill makes way for the new cells and is laid again afterwards.
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] [sram_clock_pins]
remove_fillers
repair_routed_hold $hold_margin $kit/rcx_patterns.rules
unset_clock_uncertainty -hold [sram_clock_pins]
open_eco_room [ord::get_db_block]
filler_placement $fill_cells
global_connect
check_placement -verbose

count_route_violations $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

write_db $build/route/$design.odb
write_def $build/route/$design.def
