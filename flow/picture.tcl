# Layout and congestion pictures of a stage's DEF

source flow/settings.tcl

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

read_physical_views
read_def $build/$stage/$design.def

set pictures $build/$stage
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set resolution [expr {$width / 900.0}]

# The supply straps cover the cells at this scale, so they are left out.
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $pictures/layout.png

# RUDY estimate over the placed cells
save_image -resolution $resolution \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
  $pictures/rudy.png

# Global-route congestion, from OpenROAD's own router on the stage's
# placement with the flow's layer adjustments
if {$stage eq "grt"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $pictures/picture_congestion.rpt
  save_image -resolution $resolution \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {"Heat Maps/Routing Congestion" true} \
    $pictures/congestion.png
}
