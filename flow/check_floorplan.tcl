# Placed design against the floorplan and scan targets

source flow/settings.tcl

set def_file $build/place/$design.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w  [expr {[um [$core xMax]] - $core_x0}]
set core_h  [expr {[um [$core yMax]] - $core_y0}]
set die [$block getDieArea]

# outline
set aspect [expr {$core_w / $core_h}]
if {abs($aspect - $aspect_ratio) > 0.02} {
  fault [format "core aspect ratio %.3f, planned %.2f" $aspect $aspect_ratio]
}

# utilization, standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + $place_growth} {
  fault [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($core_utilization - 0.01)}] [expr {100 * ($core_utilization + $place_growth)}]]
}

# macros
set slot_w [um [[[ord::get_db] findMaster $slot_master] getWidth]]
set column_left [list $west_corridor [expr {$west_corridor + $slot_w + $column_gap}]]
set seen {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] - $core_x0}]
  set y [expr {[um [$box yMin]] - $core_y0}]
  set top [expr {[um [$box yMax]] - $core_y0}]
  set right [expr {[um [$box xMax]] - $core_x0}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x < -0.01 || $y < -0.01 || $right > $core_w + 0.01 || $top > $core_h + 0.01} {
    fault "$name lies outside the core"
  }
  if {$master eq $slot_master} {
    if {![regexp {u_sb\\?\[(\d+)\\?\]} $name -> index]} {
      fault "$name has no carrier index"
      continue
    }
    lappend seen slot$index
    lassign [dict get $slot_rows $index] row column want
    if {$orient ne $want} {
      fault "$name is $orient, planned $want"
    }
    set left [lindex $column_left $column]
    if {abs($x - $left) > $site_x} {
      fault [format "%s at x %.2f, planned %.2f" $name $x $left]
    }
  } elseif {$master eq $channel_master} {
    lappend seen channel
    if {$orient ne "R0"} {
      fault "$name is $orient, planned R0"
    }
    if {$core_w - $right > $site_x || $core_h - $top > $row_y} {
      fault "$name is not in the north-east corner"
    }
  } elseif {$master eq $cov_master} {
    lappend seen cov
    if {$orient ne "MX"} {
      fault "$name is $orient, planned MX"
    }
    if {$core_w - $right > $site_x || $y > 0.01} {
      fault "$name is not in the south-east corner"
    }
  } else {
    fault "$name is an unplanned macro of $master"
  }
}
foreach want {slot0 slot1 slot2 slot3 slot4 slot5 slot6 slot7 channel cov} {
  if {$want ni $seen} {
    fault "no macro for $want"
  }
}
if {[llength $seen] != 10} {
  fault "[llength $seen] macros, planned 10"
}

# slot rows: facing pairs share a channel
set slot_at {}
foreach inst $macros {
  if {[regexp {u_sb\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    lassign [dict get $slot_rows $index] row column
    dict set slot_at $row $column $inst
  }
}
foreach {upper_row lower_row} {0 1 2 3} {
  foreach column {0 1} {
    if {![dict exists $slot_at $upper_row $column] || ![dict exists $slot_at $lower_row $column]} continue
    set upper [dict get $slot_at $upper_row $column]
    set lower [dict get $slot_at $lower_row $column]
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    puts [format "channel below %s: %.1f um" [$upper getName] $gap]
    if {$gap < $min_channel} {
      fault [format "channel below %s is %.1f um, least %.1f" [$upper getName] $gap $min_channel]
    }
  }
}

# keep-outs round the macros
set halo [expr {round(($macro_halo - 0.5) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      if {$intruders < 5} {
        fault "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders >= 5} {
  fault "$intruders cells in macro keep-outs in all"
}

# pins
set channel_west [expr {$core_w - [um [[[ord::get_db] findMaster $channel_master] getWidth]]}]
set logic_west [expr {$west_corridor + 2 * $slot_w + $column_gap}]
proc pin_place {bterm} {
  set box [$bterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lassign [pin_place $bterm] x y layer
  set side ""
  if {$x < 3} { set side west }
  if {$x > $die_w - 3} { set side east }
  if {$y < 3} { set side south }
  if {$y > $die_h - 3} { set side north }
  set cx [expr {$x - $core_x0}]
  set cy [expr {$y - $core_y0}]
  switch -glob -- $name {
    smp_* {
      set middle [expr {$core_h * $sample_pins_center}]
      set want [expr {$side eq "west" && abs($cy - $middle) <= $sample_pins_span / 2 + 1}]
    }
    soft_* {
      set middle [expr {$core_h * $soft_pins_center}]
      set want [expr {$side eq "east" && abs($cy - $middle) <= $soft_pins_span / 2 + 1}]
    }
    pclk - presetn - apb_* - irq {
      set want [expr {$side eq "north" && $cx > $logic_west && $cx < $channel_west}]
    }
    clk_core {
      set want [expr {$side eq "south" && abs($cx - $logic_west - $clock_pin_east) < 2}]
    }
    rst_core_n - scan_* - test_mode {
      set want [expr {$side eq "south" && $cx > $logic_west && $cx < $channel_west}]
    }
    default {
      set want 0
    }
  }
  if {!$want} {
    fault [format "pin %s on the %s edge at (%.1f, %.1f)" $name $side $x $y]
  }
  set layer_want [expr {$side in {west east} ? $pin_hor_layer : $pin_ver_layer}]
  if {$layer ne $layer_want} {
    fault "pin $name on $layer, planned $layer_want"
  }
}

# routing and supply layers
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
  fault "signal layers $signal_layers end above $top_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $strap_layer] getRoutingLevel]} {
        fault "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
set def [open $def_file]
set text [read $def]
close $def
set signal_nets [string range $text [string first "\nNETS " $text] end]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    if {[regexp "\\m[$layer getName]\\M" $signal_nets]} {
      fault "signal wires on [$layer getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength $layers] == 0 || [llength [lsort -unique $layers]] != 1 || [lindex $layers 0] ne $strap_layer} {
    fault "$name pins on [lsort -unique $layers], planned $strap_layer"
  }
}

# a Metal5 pair near each macro's pin edge
set reach [expr {round(38.0 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set band [list [$box yMin] [expr {[$box yMin] + $reach}]]
  } else {
    set band [list [expr {[$box yMax] - $reach}] [$box yMax]]
  }
  foreach name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $macro_layer} continue
        if {[$shape yMin] >= [lindex $band 0] && [$shape yMax] <= [lindex $band 1] &&
            [$shape xMin] <= [$box xMin] + 10 * $dbu && [$shape xMax] >= [$box xMax] - 10 * $dbu} {
          set found 1
        }
      }
    }
    if {!$found} {
      fault "no $name $macro_layer strap within 38 um of the pin edge of [$macro getName]"
    }
  }
}

# room for the functional ECO under the channel store's write-data pins:
# row area in the box less the standard cells in it, fill left out
proc overlap {a0 a1 b0 b1} {
  expr {max(0, min($a1, $b1) - max($a0, $b0))}
}
lassign [lmap v [eco_room_box $block] {expr {round($v * $dbu)}}] ex0 ey0 ex1 ey1
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [overlap $ex0 $ex1 [$box xMin] [$box xMax]]] \
    * [um [overlap $ey0 $ey1 [$box yMin] [$box yMax]]]}]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set used_area [expr {$used_area + [um [overlap $ex0 $ex1 [$box xMin] [$box xMax]]] \
    * [um [overlap $ey0 $ey1 [$box yMin] [$box yMax]]]}]
}
set free_area [expr {$row_area - $used_area}]
puts [format "eco room: %.0f um2 free of %.0f um2 of rows in %.1f %.1f %.1f %.1f um" $free_area $row_area \
  [um $ex0] [um $ey0] [um $ex1] [um $ey1]]
if {$free_area < $eco_room_min} {
  fault [format "eco room: %.0f um2 free under the channel store's write-data pins, at least %.0f needed" \
    $free_area $eco_room_min]
}

# scan chains, traced from the ports
# Loads of a net through repair buffers and inverter pairs, with those seen
# through an odd number of inverters left out.
proc loads_through_buffers {net} {
  set iterms {}
  set bterms {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip -1
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set flip 0
      } elseif {[string match sg13g2_inv_* $master]} {
        set flip 1
      }
      if {$flip < 0} {
        if {!$inverted} {
          lappend iterms $iterm
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet] [expr {$inverted ^ $flip}]
        }
      }
    }
    if {!$inverted} {
      lappend bterms {*}[$net getBTerms]
    }
  }
  list $iterms $bterms
}

proc clock_port {iterm} {
  global clock_gate_master
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set pin [[$term getMTerm] getName]
      if {[[$inst getMaster] getName] ne $clock_gate_master || $pin eq "CLK"} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set flops [$inst getName] 0
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [lindex [loads_through_buffers $scan_enable] 0] {
  if {[[$load getMTerm] getName] eq "SCE"} {
    dict set enabled [[$load getInst] getName] 1
  }
}
dict for {name unused} $flops {
  if {![dict exists $enabled $name]} {
    fault "$name has SCE off scan_en"
  }
}

set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set want_clock [expr {$index == $scan_pclk_chain ? "pclk" : "clk_core"}]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next "NULL"
    lassign [loads_through_buffers $net] iterms bterms
    foreach bterm $bterms {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        set ended 1
      }
    }
    foreach load $iterms {
      if {[[$load getMTerm] getName] ne "SCD"} continue
      set inst [$load getInst]
      set name [$inst getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        fault "chain $index reaches $name twice or from two chains"
        set next "NULL"
        break
      }
      dict set flops $name 1
      incr length
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock ne $want_clock} {
        fault "chain $index holds $name on '$clock'"
      }
      set last $name
      set next [[$inst findITerm Q] getNet]
    }
    if {$ended} break
    set net $next
  }
  if {!$ended} {
    fault "chain $index does not reach scan_out\[$index\]"
  }
  if {[string match $sync_first_stage $last]} {
    fault "chain $index ends on the synchronizer stage $last"
  }
  puts "chain $index: $length flops on $want_clock"
  incr chained $length
}
if {$chained != [dict size $flops]} {
  fault "$chained of [dict size $flops] scan flops are in chains"
}

if {$faults} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: pass"
