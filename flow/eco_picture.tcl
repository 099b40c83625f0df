# Picture of the ECO's cells in the room under the channel store

source flow/settings.tcl

read_physical_views
read_def $build/final/$design.def

# box around the ECO's cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] u_est.u_narrow.u_round.*]
if {[llength $cells] == 0} {
  error "no ECO cell found"
}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $cells {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {25 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
  [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {$value / double($dbu)}}]
puts "eco picture: [llength $cells] cells, area $area um"

# signal wires and cells only
save_image -area $area -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/final/eco_picture.png
