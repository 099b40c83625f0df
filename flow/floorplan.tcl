# Floorplan: outline, slot buffer rows, stores, pins and scan flops

source flow/settings.tcl
source flow/scan.tcl

read_views
read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# areas from the netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core size
# Utilization counts standard cells and macros over the core. The height is
# raised where the channels would fall below their minimum.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_h [expr {sqrt($core_area / $aspect_ratio)}]
set slot_h [expr {[[[ord::get_db] findMaster $slot_master] getHeight] / double($dbu)}]
set slot_w [expr {[[[ord::get_db] findMaster $slot_master] getWidth] / double($dbu)}]
set least_h [expr {4 * $slot_h + $back_to_back + 2 * $min_channel}]
if {$core_h < $least_h} {
  puts "floorplan: core height raised from [format %.1f $core_h] to [format %.1f $least_h] um for the channels"
  set core_h $least_h
}
set core_h [expr {ceil($core_h / $row_y) * $row_y}]
set core_w [expr {ceil($aspect_ratio * $core_h / $site_x) * $site_x}]
set core_x0 [expr {ceil($core_margin / $site_x) * $site_x}]
set core_y0 [expr {ceil($core_margin / $row_y) * $row_y}]
set die_w  [expr {$core_w + 2 * $core_x0}]
set die_h  [expr {$core_h + 2 * $core_y0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_w $core_h]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]

foreach {layer x_pitch y_pitch} $tracks {
  make_tracks $layer -x_offset [expr {$x_pitch / 2}] -x_pitch $x_pitch -y_offset [expr {$y_pitch / 2}] -y_pitch $y_pitch
}

# slot buffer rows
# Rows count from the top. The two channels share what the four rows and the
# back-to-back gap leave of the core's height.
set channel [expr {($core_h - 4 * $slot_h - $back_to_back) / 2}]
set row_bottom [list \
  [expr {$core_h - $slot_h}] \
  [expr {$core_h - 2 * $slot_h - $channel}] \
  [expr {$core_h - 3 * $slot_h - $channel - $back_to_back}] \
  0.0]
set column_left [list $west_corridor [expr {$west_corridor + $slot_w + $column_gap}]]

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_at {inst x y orient} {
  global core_x0 core_y0 site_x row_y
  set x [expr {$core_x0 + [snap $x $site_x]}]
  set y [expr {$core_y0 + [snap $y $row_y]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

set slot_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slot_master} {
    if {![regexp {u_sb\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: slot buffer [$inst getName] has no carrier index"
    }
    lassign [dict get $slot_rows $index] row column orient
    place_at $inst [lindex $column_left $column] [lindex $row_bottom $row] $orient
    incr slot_count
  } elseif {$master eq $channel_master} {
    set w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_at $inst [expr {$core_w - $w}] [expr {$core_h - $h}] R0
  } elseif {$master eq $cov_master} {
    set w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_at $inst [expr {$core_w - $w}] 0.0 MX
  }
}
if {$slot_count != 8} {
  error "floorplan: found $slot_count slot buffers, not 8"
}

# keep-outs
# Rows stop short of each macro so that its pin edge stays free for access.
# The halo closes the gap between rows 2 and 3. The gap between the columns
# is wider than two halos, because it carries the wires between the two
# channels, so a placement blockage keeps cells out of it beside each row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set gap_x0 [expr {$core_x0 + [lindex $column_left 0] + $slot_w}]
set gap_x1 [expr {$core_x0 + [lindex $column_left 1]}]
foreach bottom [lsort -unique $row_bottom] {
  set gap [list $gap_x0 [expr {$core_y0 + $bottom - $macro_halo}] $gap_x1 \
    [expr {$core_y0 + $bottom + $slot_h + $macro_halo}]]
  odb::dbBlockage_create $block {*}[lmap v $gap {expr {round($v * $dbu)}}]
}

# room for the functional ECO beside the channel store's write-data pins
set eco_room [eco_room_box $block]
odb::dbBlockage_create $block {*}[lmap v $eco_room {expr {round($v * $dbu)}}]
puts [format "floorplan: ECO room %.1f %.1f %.1f %.1f um, placement blockage" {*}$eco_room]

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set middle [expr {$core_y0 + $core_h * $sample_pins_center}]
set_io_pin_constraint -pin_names [port_names {smp_*}] \
  -region left:[expr {$middle - $sample_pins_span / 2}]-[expr {$middle + $sample_pins_span / 2}]

set middle [expr {$core_y0 + $core_h * $soft_pins_center}]
set_io_pin_constraint -pin_names [port_names {soft_*}] \
  -region right:[expr {$middle - $soft_pins_span / 2}]-[expr {$middle + $soft_pins_span / 2}]

# APB between the slot buffers and the channel store
set logic_west [expr {$core_x0 + $west_corridor + 2 * $slot_w + $column_gap}]
set chs_west   [expr {$core_x0 + $core_w - [[[ord::get_db] findMaster $channel_master] getWidth] / double($dbu)}]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_* irq}] \
  -region top:[expr {$logic_west + 20}]-[expr {$chs_west - 20}]

# test and reset pins south, beside the clock
set_io_pin_constraint -pin_names [port_names {rst_core_n scan_en test_mode scan_in* scan_out*}] \
  -region bottom:[expr {$logic_west + $clock_pin_east + 20}]-[expr {$chs_west - 20}]

set clock_x [expr {[snap [expr {$logic_west + $clock_pin_east}] $site_x] + $site_x / 2}]
place_pin -pin_name clk_core -layer $pin_ver_layer -location [list $clock_x 0] \
  -pin_size {0.5 2.0} -force_to_die_boundary
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# scan flops
replace_scan_flops

write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
