# Picture of the Metal5 straps over the mirrored covariance store

source flow/settings.tcl

read_physical_views
read_def $build/final/$design.def

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inst [[ord::get_db_block] findInst u_cvs.g_256.u_macro]
set box [$inst getBBox]
set margin [expr {40 * $dbu}]
set area [list [expr {([$box xMin] - $margin) / double($dbu)}] [expr {([$box yMin]) / double($dbu)}] \
  [expr {([$box xMax] + $margin) / double($dbu)}] [expr {([$box yMax] + $margin) / double($dbu)}]]

# only the supply wires, the macro outline and its pins
save_image -area $area -resolution 1.0 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  $build/final/strap_picture.png
