# Functional ECO: rounding in the narrowing stage, on the frozen final layout

source flow/settings.tcl
source tools/layout_hooks.tcl

set base  $::env(ECO_BASE)
set final $::env(ECO_BUILD)/final
set patch $::env(ECO_BUILD)/patch/narrow_patch.v

read_corner_views
read_db $base/final/$design.odb
set ::clock_tree_built 1
read_mode_constraints

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# patch netlist
# Instance bodies hold no semicolon, which keeps the match from running on.
set file [open $patch]
set text [read $file]
close $file
set patch_cells {}
foreach {all master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
    lappend pins $pin $net
  }
  lappend patch_cells $name $master $pins
}
if {[regexp {\massign\M} $text]} {
  error "eco: the patch netlist joins nets by assign, which this script does not take"
}
puts "eco: [expr {[llength $patch_cells] / 3}] cells in the patch netlist"

# Write pin of each narrowing register's load mux. D comes from an o21ai
# whose B1 is the hold nand and whose A pins take the complemented load and
# the complemented write bit. The write bit comes from an a22oi that drives
# nothing else, the load from one of several inverter copies that repair made.
proc write_pin {flop} {
  global block
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    error "eco: no register $flop"
  }
  set mux [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_o21ai_* [[$mux getMaster] getName]]} {
    error "eco: $flop is loaded by [[$mux getMaster] getName], not an o21ai"
  }
  set found {}
  foreach pin {A1 A2} {
    set iterm [$mux findITerm $pin]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_a22oi_* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco: the load mux of $flop has [llength $found] write pins"
  }
  return $found
}

# The base stores estimate bit k + 1 in narrowed[k] and bit 0 in dropped.
set write_pins {}
set ports {}
for {set k 0} {$k < 16} {incr k} {
  set pin [write_pin "u_est.u_narrow.narrowed\[$k\]\$_DFFE_PP_"]
  dict set write_pins "narrowed_n\[$k\]" $pin
  dict set ports "estimate_n\[[expr {$k + 1}]\]" [$pin getNet]
}
set pin [write_pin {u_est.u_narrow.dropped$_DFFE_PP_}]
dict set write_pins dropped_n $pin
dict set ports "estimate_n\[0\]" [$pin getNet]
set touched [dict values $ports]

# fill out of the ECO room
lassign [lmap value [eco_room_box $block] {expr {round($value * $dbu)}}] room_x0 room_y0 room_x1 room_y1
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $room_x0 && [$box xMin] < $room_x1 && [$box yMax] > $room_y0 && [$box yMin] < $room_y1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed fill cells removed from the ECO room"

global_route -start_incremental

# patch cells and nets
# New names read as those of a block u_round inside the narrowing stage, so
# that the patch stands out in the netlist and in sign-off's reports.
set prefix u_est.u_narrow.u_round.
set created {}
foreach {name master pins} $patch_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $prefix$name]
  lappend created $inst
  foreach {pin net_name} $pins {
    if {[dict exists $ports $net_name]} {
      set net [dict get $ports $net_name]
    } else {
      set net [$block findNet $prefix$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $prefix$net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
dict for {port iterm} $write_pins {
  set net [$block findNet $prefix$port]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco: the patch does not drive $port"
  }
  $iterm disconnect
  $iterm connect $net
}
global_connect

# placement in the ECO room
# Every patch cell starts at the middle of the load muxes' span, and the
# legalizer spreads them over the room's free sites. All other cells are
# locked for it, fill included.
set sum 0
foreach iterm [dict values $write_pins] {
  set sum [expr {$sum + [lindex [$iterm getAvgXY] 1]}]
}
set start_x [expr {max($room_x0, min($room_x1, $sum / [dict size $write_pins]))}]
set start_y [expr {($room_y0 + $room_y1) / 2}]
foreach inst $created {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $created} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Other nets' wires over the room stay where they are, so a new cell must not
# stand under their Metal1, nor have a pin without a via place clear of their
# Metal2. A via place lies this far inside the pin (half a cut and the Metal1
# enclosure) and this far from other Metal2 (spacing and half a via pad).
# A cell that fails gets a placement blockage on its site, and the
# legalizer moves it on while the cells that pass are locked.
set inset     [expr {round(0.105 * $dbu)}]
set clearance [expr {round(0.31 * $dbu)}]
proc overlaps {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

set touched_names [lmap net $touched {$net getName}]
set metal1 {}
set metal2 {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $touched_names} continue
  set box [$wire getBBox]
  if {$box eq "NULL"} continue
  if {[$box xMax] < $room_x0 || [$box xMin] > $room_x1 || [$box yMax] < $room_y0 || [$box yMin] > $room_y1} continue
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![overlaps $rect [list $room_x0 $room_y0 $room_x1 $room_y1] $clearance]} continue
    if {"Metal1" in $layers} {
      lappend metal1 $rect
    }
    if {"Metal2" in $layers} {
      lappend metal2 $rect
    }
  }
}
puts "eco: [llength $metal1] Metal1 and [llength $metal2] Metal2 shapes of other nets in the ECO room"

proc shut_in {inst metal1 metal2 inset clearance} {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach rect $metal1 {
    if {[overlaps $cell $rect $clearance]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set open [list [list [expr {min($middle, [$box xMin] + $inset)}] [expr {max($middle, [$box xMax] - $inset)}]]]
    foreach rect $metal2 {
      if {![overlaps $pin $rect $clearance]} continue
      set left [expr {[lindex $rect 0] - $clearance}]
      set right [expr {[lindex $rect 2] + $clearance}]
      set rest {}
      foreach span $open {
        lassign $span x0 x1
        if {$x0 < $left} {
          lappend rest [list $x0 [expr {min($x1, $left)}]]
        }
        if {$x1 > $right} {
          lappend rest [list [expr {max($x0, $right)}] $x1]
        }
      }
      set open $rest
    }
    if {[llength $open] == 0} {
      return 1
    }
  }
  return 0
}

set blockages {}
for {set round 1} {1} {incr round} {
  set moved {}
  foreach inst $created {
    if {[shut_in $inst $metal1 $metal2 $inset $clearance]} {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend moved [$inst getName]
      $inst setPlacementStatus PLACED
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: placement round $round, [llength $moved] cells under other nets' wires"
  if {[llength $moved] == 0} break
  if {$round == 20} {
    error "eco: cells still under other nets' wires after 20 rounds: $moved"
  }
  detailed_placement
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $locked $created] {
  $inst setPlacementStatus PLACED
}
foreach inst $created {
  set box [$inst getBBox]
  if {[$box xMin] < $room_x0 || [$box xMax] > $room_x1 || [$box yMin] < $room_y0 || [$box yMax] > $room_y1} {
    error "eco: [$inst getName] was placed outside the ECO room"
  }
}

# routing
# The nets that lost or gained pins are routed afresh, the new ones for the
# first time.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
tee -variable route_log {global_route -end_incremental -verbose}
check_overflow $route_log

# The router moves wires of routed nets to make way for new ones, clock nets
# included, whatever their wire type or dont_touch. Every other net is
# therefore made special for the detailed route, with its wire shapes copied
# into special wires, and its own wire is set aside and put back afterwards
# unchanged.
set routed {}
foreach net $touched {
  dict set routed [$net getName] $net
}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set routed [$net getName] $net
    }
  }
}
puts "eco: [dict size $routed] nets to route"

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire $swire
}
puts "eco: [expr {[llength $held] / 3}] routed nets held as special wires"

route_detailed $final/drc.rpt

# antennas
# The router cures most faults itself. Diodes from a repair would stand
# beside their pins, outside the room, and count as added cells.
if {[check_antennas] > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  route_detailed $final/drc.rpt
}

# held wires back
foreach {net wire swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
check_antennas -report_file $final/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
count_route_violations $final/drc.rpt

write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v

# views for the GDS merge
set manifest [open $final/gds_inputs.txt w]
puts $manifest "map $gds_map"
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $macro_masters {string cat $kit/lef/$master.lef}]] {
  puts $manifest "lef $lef"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
  puts $manifest "gds $gds"
}
close $manifest

# timing on extracted wires, after the writes as in the base flow, each
# corner at its own capacitance
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/$design.spef
read_corner_spef $final/$design.spef

report_stage_slacks $final/timing.rpt
check_shift_mode
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $final/setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack > $final/hold_paths.rpt
report_checks -path_delay max -through [get_pins $prefix*/*] -format end -group_path_count 40 > $final/patch_setup.rpt
report_checks -path_delay min -through [get_pins $prefix*/*] -format end -group_path_count 40 > $final/patch_hold.rpt
report_clock_latency -clock clk_core > $final/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt
report_design_area > $final/area.rpt
report_cell_usage > $final/cells.rpt

# margins by path group
source flow/path_groups.tcl
