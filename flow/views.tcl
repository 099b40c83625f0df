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
# The models carry the functional mode as committed, with scan_en and
# test_mode held low, less the boundary drive and load. The chip top drives
# and loads the ports with its own cells and wires, and a driving cell in
# the model would be counted into every arc from a port, the clock ports'
# too.
set ::clock_tree_built 1
set boundary_free $views/${design}_func_model_$corner.sdc
set in [open $sdc_func]
set out [open $boundary_free w]
set dropped {}
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
    lappend dropped $command
    continue
  }
  puts $out $line
}
close $in
close $out
if {[lsort -unique $dropped] ne {set_driving_cell set_load}} {
  error "views: $sdc_func gives [lsort -unique $dropped] as its boundary, not set_driving_cell and set_load"
}
read_sdc $boundary_free

# extracted wires of the final layout at this corner, as the final stage
# wrote them
read_spef $build/final/${design}_$corner.spef

# timing model
# The SRAM branch is cut here, so that the clock tree paths of clk_core span
# the registers alone. No port path begins or ends at an SRAM, and the chip
# balances its clock to the registers (integration notes, Clocks).
set_disable_timing [get_cells $sram_branch_root]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The abstract is the same at every corner, so only the slow run writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
