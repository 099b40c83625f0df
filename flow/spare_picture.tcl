# Picture of one region's spare cluster in a final layout: the spare cells
# and their tie cells highlighted, signal wires drawn, supply straps left out.
# SPARE_REGION names the region (flow/settings.tcl, spare_regions).

source flow/settings.tcl

set region $::env(SPARE_REGION)
if {![dict exists $spare_regions $region]} {
  error "spare picture: region $region is not one of [dict keys $spare_regions]"
}

read_physical_views
read_def $build/final/$design.def

# box around the region's spares and tie cells, found by name
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_${region}_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  error "spare picture: no spare cell of region $region"
}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $spares {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
  [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {$value / double($dbu)}}]
puts "spare picture: region $region, [llength $spares] spare and tie cells, area $area um"

select -type Inst -name spare_${region}_* -highlight 0
save_image -area $area -resolution 0.04 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/final/spare_picture_$region.png
