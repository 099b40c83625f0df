# Fill and detailed routing, then extraction for the routed repair

source flow/settings.tcl
source tools/layout_hooks.tcl

read_corner_views
read_db $build/grt/$design.odb
set ::clock_tree_built 1
read_mode_constraints

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# routing
set reports $build/route
route_detailed $reports/drc.rpt
count_route_violations $reports/drc.rpt
report_notch_vias $reports/notch_vias.rpt

write_db $build/route/$design.odb
write_def $build/route/$design.def

# Extraction drops the router's patches from the database, so it comes
# after the writes, and the repair stage reads the written database.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/route/$design.spef
read_corner_spef $build/route/$design.spef
report_stage_slacks $reports/timing.rpt
