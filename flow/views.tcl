# Hand-off views of the final layout at one corner

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $build/views
set library(slow) {stdcell_slow_1p08V_125C slow_1p08V_125C}
set library(fast) {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign $library($corner) cell_view macro_view

# views of one corner
# Each corner is loaded in a session of its own. With both loaded, the fast
# model takes the slow corner's minimum clock periods.
define_corners $corner
read_physical_views
read_liberty $kit/lib/sg13g2_$cell_view.lib
foreach master $macro_masters {
  read_liberty $kit/lib/${master}_$macro_view.lib
}
read_db $build/final/$design.odb

# constraints
# scan_en stays free, as in the layout stages, so that the scan ports get
# their arcs in the model too.
set ::clock_tree_built 1
read_flow_constraints

# extracted wires of the final layout
read_spef $build/final/$design.spef

# timing model
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The abstract is the same at every corner, so only the slow run writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
