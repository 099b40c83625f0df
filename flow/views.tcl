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
# their arcs in the model too. The model is written without the driving
# cells of the block's constraints: the chip top drives the ports with its
# own cells, and a driving cell in the model would be counted into every arc
# from a port, the clock ports' too.
set ::clock_tree_built 1
set undriven $views/${design}_func_undriven_$corner.sdc
set in [open $sdc_func]
set out [open $undriven w]
set dropped 0
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} {
  error "views: $sdc_func has no set_driving_cell line to leave out"
}
set sdc_func $undriven
read_flow_constraints
# The layout stages lift the resets' hold exemption to meet removal in test
# mode. The models are functional, where both resets are asynchronous and
# released through synchronizers, so they carry the exemption and no hold
# arc on either reset.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# extracted wires of the final layout at this corner, as the final stage
# wrote them
read_spef $build/final/${design}_$corner.spef

# timing model
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The abstract is the same at every corner, so only the slow run writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
