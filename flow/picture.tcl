# Layout and congestion pictures of the placed design

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/lef/$master.lef
}
read_def $build/place/$design.def

set pictures $build/place
set die [ord::get_db_block]
set width [expr {[[$die getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set resolution [expr {$width / 1600.0}]

save_image -resolution $resolution $pictures/layout.png

# RUDY estimate over the placed cells
save_image -resolution $resolution \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
  $pictures/rudy.png
