# Metal revision: the rounding patch on the base layout's spare cells

source flow/settings.tcl
source tools/layout_hooks.tcl

set base  $::env(METAL_BASE)
set final $::env(METAL_BUILD)/final
set patch $::env(METAL_BUILD)/synth/narrow_patch.v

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
  error "metal: the patch netlist joins nets by assign, which this script does not take"
}
puts "metal: [expr {[llength $patch_cells] / 3}] cells in the patch netlist"

# Write pin of each narrowing register's load mux, found as the functional
# ECO finds it: D comes from an o21ai, and its write pin is the A pin driven
# by an a22oi that drives nothing else.
proc write_pin {flop} {
  global block
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    error "metal: no register $flop"
  }
  set mux [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_o21ai_* [[$mux getMaster] getName]]} {
    error "metal: $flop is loaded by [[$mux getMaster] getName], not an o21ai"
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
    error "metal: the load mux of $flop has [llength $found] write pins"
  }
  return $found
}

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

# fixed pins of the patch
# An estimate port is pinned at its a22oi's output, a write port at the mux
# input that it takes over.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "metal: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

set fixed {}
dict for {port net} $ports {
  dict set fixed $port [iterm_xy [$net getFirstOutput]]
}
dict for {port iterm} $write_pins {
  dict set fixed $port [iterm_xy $iterm]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / double([llength $points])}] [expr {$sum_y / double([llength $points])}]
}
set patch_centre [centroid [dict values $fixed]]

# free spares by kind
# A spare is free while no output of it is connected.
set spares {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_\d+$} [$inst getName]]} continue
  incr spare_count
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {$used} continue
  set box [$inst getBBox]
  dict lappend spares [[$inst getMaster] getName] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "metal: $spare_count spare cells in the base layout, [llength [concat {*}[dict values $spares]]] free"

# spares with an output shut in
# The base was routed with the spares' outputs open, so its wires may run
# over an output pin where the router never needed a way in. Inputs were
# reached by the tie nets. A spare counts as shut in when its output has no
# place for a via that lies this far inside the pin (half a cut and the
# Metal1 enclosure) and this far from another net's Metal2 (the spacing and
# half a via pad), tried on a 50 nm grid. The estimate nets lose their
# wires, so they do not count.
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

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set areas {}
dict for {kind list} $spares {
  foreach spare $list {
    set inst [lindex $spare 0]
    regexp {^spare_([a-z]+)_} [$inst getName] -> region
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $areas $region]} {
      lassign [dict get $areas $region] ax0 ay0 ax1 ay1
      set x0 [expr {min($x0, $ax0)}]
      set y0 [expr {min($y0, $ay0)}]
      set x1 [expr {max($x1, $ax1)}]
      set y1 [expr {max($y1, $ay1)}]
    }
    dict set areas $region [list $x0 $y0 $x1 $y1]
  }
}

set skipped [lmap net $touched {$net getName}]
set metal2 {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $skipped} continue
  set box [$wire getBBox]
  if {$box eq "NULL"} continue
  set near {}
  dict for {region area} $areas {
    if {[overlaps [box_list $box] $area $clearance]} {
      lappend near $region
    }
  }
  if {[llength $near] == 0} continue
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"Metal2" ni $layers} continue
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach region $near {
      if {[overlaps $rect [dict get $areas $region] $clearance]} {
        dict lappend metal2 $region [list [$net getName] $rect]
      }
    }
  }
}

# A via place on a 50 nm grid in a box, clear of the Metal2 given
proc via_place {box rects clearance} {
  lassign $box bx0 by0 bx1 by1
  for {set x $bx0} {$x <= $bx1} {incr x 50} {
    for {set y $by0} {$y <= $by1} {incr y 50} {
      set free 1
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        return 1
      }
    }
  }
  return 0
}

# 0 when the output has a via place on the pin, 1 when it has one only
# beside the pin inside the cell, reached on Metal1, and 2 when it has none
proc shut_in {inst rects inset clearance} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [box_list [$iterm getBBox]]
    set near {}
    foreach item $rects {
      lassign $item net rect
      if {[overlaps [box_list [$inst getBBox]] $rect $clearance]} {
        lappend near $rect
      }
    }
    lassign $pin px0 py0 px1 py1
    if {[via_place [list [expr {$px0 + $inset}] [expr {$py0 + $inset}] [expr {$px1 - $inset}] [expr {$py1 - $inset}]] \
         $near $clearance]} {
      return 0
    }
    lassign [box_list [$inst getBBox]] cx0 cy0 cx1 cy1
    if {[via_place [list [expr {$cx0 + $inset}] [expr {$py0 + $inset}] [expr {$cx1 - $inset}] [expr {$py1 - $inset}]] \
         $near $clearance]} {
      return 1
    }
    return 2
  }
  return 0
}

set usable {}
set shut {}
set last_resort {}
dict for {kind list} $spares {
  foreach spare $list {
    set inst [lindex $spare 0]
    regexp {^spare_([a-z]+)_} [$inst getName] -> region
    set rects [expr {[dict exists $metal2 $region] ? [dict get $metal2 $region] : {}}]
    set level [shut_in $inst $rects $inset $clearance]
    if {$level < 2} {
      dict lappend usable $kind $spare
    } else {
      lappend shut [$inst getName]
    }
    if {$level == 1} {
      dict set last_resort [$inst getName] 1
    }
  }
}
set spares $usable
puts "metal: [llength $shut] free spares left out, their output shut in by base wires: $shut"
puts "metal: [dict size $last_resort] spares taken last, their output reached beside the pin: [dict keys $last_resort]"

# spare for each patch cell
# A cell's anchor is the centroid of the fixed pins that its nets reach, or
# of all fixed pins where it reaches only other patch cells. Pairs of cell
# and spare within reach are taken nearest first, so that every cell gets
# the nearest spare that a nearer cell left free, and spares reached only
# beside their output pin come last.
# A constant of the patch is taken from a spare that keeps its inputs tied
# low: a nand gives the high level and a mux the low one. The kit's tie
# cells stand in the spare sets without a connection, and sign-off counts
# such a cell as added once it drives a net. The patch uses most of the
# inverters, so the nand is taken.
set tie_spares {sg13g2_tiehi sg13g2_nand2_1 sg13g2_tielo sg13g2_mux2_1}

set reach [expr {$spare_reach * $dbu}]
set anchors {}
set pairs {}
foreach {name master pins} $patch_cells {
  set points {}
  foreach {pin net_name} $pins {
    if {[dict exists $fixed $net_name]} {
      lappend points [dict get $fixed $net_name]
    }
  }
  set anchor [expr {[llength $points] > 0 ? [centroid $points] : $patch_centre}]
  dict set anchors $name $anchor
  set kind [expr {[dict exists $tie_spares $master] ? [dict get $tie_spares $master] : $master}]
  if {![dict exists $spares $kind]} {
    error "metal: the patch cell $name is a $master, of which the base has no free spare"
  }
  lassign $anchor anchor_x anchor_y
  foreach spare [dict get $spares $kind] {
    lassign $spare inst x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance <= $reach} {
      set rank [expr {[dict exists $last_resort [$inst getName]] ? $distance + 2 * $reach : $distance}]
      lappend pairs [list $rank $name [$inst getName] $distance]
    }
  }
}

set mapping {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair rank name spare distance
  if {[dict exists $mapping $name] || [dict exists $taken $spare]} continue
  dict set mapping $name [list $spare $distance]
  dict set taken $spare $name
}

set report [open $final/spare_map.rpt w]
puts $report [format "%-12s %-20s %-16s %10s %10s %10s" cell kind spare "x (um)" "y (um)" "distance"]
set missing {}
set farthest 0
foreach {name master pins} $patch_cells {
  if {![dict exists $mapping $name]} {
    lappend missing "$name ($master)"
    continue
  }
  lassign [dict get $mapping $name] spare distance
  set box [[$block findInst $spare] getBBox]
  puts $report [format "%-12s %-20s %-16s %10.2f %10.2f %10.2f" $name $master $spare \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$distance / $dbu}]]
  set farthest [expr {max($farthest, $distance / $dbu)}]
}
close $report
if {[llength $missing] > 0} {
  error "metal: no free spare within $spare_reach um for [llength $missing] patch cells: $missing"
}
set kinds [lsort -unique [lmap {name master pins} $patch_cells {set master}]]
puts [format "metal: %d cells mapped onto spares of %d kinds, farthest %.1f um from its anchor (reach %.1f um)" \
  [dict size $mapping] [llength $kinds] $farthest $spare_reach]

global_route -start_incremental

# spares untied and wired to the patch nets
# New nets read as those of a block u_round inside the narrowing stage, so
# that the patch stands out in the netlist and in sign-off's reports. A
# spare's tie net loses every load, and its wire is cleared, except where
# the spare stands for a constant.
set prefix u_est.u_narrow.u_round.
set used {}
set cleared {}
set created_nets {}
foreach {name master pins} $patch_cells {
  set inst [$block findInst [lindex [dict get $mapping $name] 0]]
  lappend used $inst
  $inst setDoNotTouch 0
  if {[dict exists $tie_spares $master]} {
    set output [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set pins [list [[$output getMTerm] getName] [lindex $pins 1]]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [dict exists $tie_spares $master]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 0
    $iterm disconnect
    dict set cleared [$net getName] $net
  }
  foreach {pin net_name} $pins {
    if {[dict exists $ports $net_name]} {
      set net [dict get $ports $net_name]
    } else {
      set net [$block findNet $prefix$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $prefix$net_name]
        lappend created_nets $net
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
  }
}
dict for {net_name net} $cleared {
  if {[llength [$net getITerms]] > 1} {
    error "metal: tie net $net_name still has loads after its spare was taken"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {port iterm} $write_pins {
  set net [$block findNet $prefix$port]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "metal: the patch does not drive $port"
  }
  $iterm disconnect
  $iterm connect $net
}
global_connect
puts "metal: [dict size $cleared] tie nets cleared, [llength $created_nets] new nets"

proc check_route_markers {report} {
  set file [open $report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    error "metal: $markers router markers in $report"
  }
}

# Routes the nets given, the first ones afresh, with every other routed net
# held as special wires. The router moves wires of routed nets to make way
# for new ones, clock nets included, whatever their wire type or
# dont_touch, so they are set aside for the detailed route and put back
# unchanged. No diode may be added, so antenna faults get metal bridges,
# and a fault left after two rounds of them fails the stage.
proc route_patch {rewired routed drc_report} {
  global block
  foreach net $rewired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  tee -variable route_log {global_route -end_incremental -verbose}
  check_overflow $route_log

  set names [lmap net $routed {$net getName}]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $names} continue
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
  puts "metal: [llength $routed] nets to route, [expr {[llength $held] / 3}] routed nets held as special wires"

  route_detailed $drc_report
  check_route_markers $drc_report
  set report [file rootname $drc_report]_antenna.rpt
  set faults [check_antennas -report_file $report]
  for {set round 1} {$faults > 0 && $round <= 2} {incr round} {
    repair_antennas -jumper_only
    route_detailed $drc_report
    check_route_markers $drc_report
    set faults [check_antennas -report_file $report]
  }

  foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  if {$faults > 0} {
    error "metal: $faults antenna violations after routing the patch nets, and no diode may be added"
  }
  foreach net $routed {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
      error "metal: [$net getName] has no wire after routing"
    }
  }
}

# routing
set routed [concat $touched $created_nets]
route_patch $touched $routed $final/drc.rpt

# timing on extracted wires, each corner at its own capacitance
proc extract_and_read {final design} {
  global kit
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $final/$design.spef
  read_corner_spef $final/$design.spef
}
extract_and_read $final $design

# Worst setup and hold path through the patch cells, over all four scenes
proc patch_path {cells delay} {
  set paths [find_timing_paths -path_delay $delay -through [get_pins -of_objects $cells] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "metal: no $delay path through the patch cells"
  }
  return [lindex $paths 0]
}

proc patch_cells_sta {used} {
  get_cells [lmap inst $used {$inst getName}]
}

# Nearest free spare of one kind to a point, taken out of the free list
proc take_spare {kinds x y} {
  global spares
  set best {}
  foreach kind $kinds {
    if {![dict exists $spares $kind]} continue
    foreach spare [dict get $spares $kind] {
      lassign $spare inst spare_x spare_y
      if {[dict exists $::taken [$inst getName]]} continue
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
  }
  if {$best eq ""} {
    return NULL
  }
  dict set ::taken [[lindex $best 0] getName] repair
  return [lindex $best 0]
}

# Puts a spare of one of the kinds given in front of one load pin, by
# rewiring: the load moves to a new net that the spare drives.
proc insert_spare {kinds load prefix} {
  global block
  lassign [iterm_xy $load] x y
  set inst [take_spare $kinds $x $y]
  if {$inst eq "NULL"} {
    return {}
  }
  set net [$load getNet]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      if {[llength [$tie getITerms]] <= 1 && [$tie getWire] ne "NULL"} {
        odb::dbWire_destroy [$tie getWire]
      }
    }
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set input [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  set new [odb::dbNet_create $block ${prefix}repair_[$inst getName]]
  $load disconnect
  $load connect $new
  $input connect $net
  $output connect $new
  puts "metal: [$inst getName] ([[$inst getMaster] getName]) put in front of\
    [[$load getInst] getName]/[[$load getMTerm] getName]"
  return [list $inst $net $new]
}

# repair on extracted wires
# Hold is mended by a delay cell in front of the endpoint's mux input, and
# setup by a buffer in front of the load at the end of the patch net with
# the longest wire on the path. Only free spares of those kinds are used.
set delay_kinds [lsearch -all -inline [dict keys $spares] sg13g2_dlygate*]
set buffer_kinds [lsearch -all -inline [dict keys $spares] sg13g2_buf_*]
set repairs 0
for {set round 1} {$round <= 3} {incr round} {
  set cells [patch_cells_sta $used]
  set setup_path [patch_path $cells max]
  set hold_path [patch_path $cells min]
  set setup_slack [get_property $setup_path slack]
  set hold_slack [get_property $hold_path slack]
  puts [format "metal: worst slack through the patch, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
  if {$setup_slack >= 0 && $hold_slack >= 0} break
  if {$round == 3} {
    error "metal: the patch paths still miss after two rounds of repair with spares"
  }

  global_route -start_incremental
  set changes {}
  if {$hold_slack < 0} {
    set endpoint [sta::sta_to_db_pin [get_property $hold_path endpoint]]
    set load {}
    foreach iterm [dict values $write_pins] {
      set register [[[$iterm getInst] findITerm Y] getNet]
      foreach sink [$register getITerms] {
        if {$sink eq $endpoint} {
          set load $iterm
        }
      }
    }
    if {$load eq ""} {
      error "metal: hold miss at [$endpoint getName], which the patch does not write"
    }
    set change [insert_spare $delay_kinds $load $prefix]
    if {$change eq ""} {
      error "metal: hold miss of [format %.3f $hold_slack] ns and no free delay spare"
    }
    lappend changes $change
  }
  if {$setup_slack < 0} {
    # the patch net with the largest wire delay on the path
    set worst {}
    set previous {}
    foreach point [get_property $setup_path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property [lindex $previous 0] direction] eq "output"
          && [get_property $pin direction] eq "input"} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[string match $prefix* [$net getName]] && ($worst eq "" || $delay > [lindex $worst 0])} {
          set worst [list $delay $pin]
        }
      }
      set previous [list $pin $arrival]
    }
    if {$worst eq ""} {
      error "metal: setup miss of [format %.3f $setup_slack] ns with no patch net on the path"
    }
    set load [sta::sta_to_db_pin [lindex $worst 1]]
    set change [insert_spare $buffer_kinds $load $prefix]
    if {$change eq ""} {
      error "metal: setup miss of [format %.3f $setup_slack] ns and no free buffer spare"
    }
    lappend changes $change
  }
  set rewired {}
  foreach change $changes {
    lassign $change inst old new
    lappend used $inst
    lappend rewired $old
    lappend routed $new
    incr repairs
  }
  route_patch $rewired $routed $final/drc.rpt
  extract_and_read $final $design
}
if {$repairs == 0} {
  puts "metal: no repair needed, the patch paths meet setup and hold on the extracted wires"
} else {
  puts "metal: $repairs spares inserted by repair"
}

# Nets whose wiring differs from the base: the new nets, the estimate nets
# whose pins changed and the cleared tie nets
set rerouted [lsort -unique [concat [lmap net $routed {$net getName}] [dict keys $cleared]]]
set file [open $final/rerouted_nets.txt w]
puts $file [join $rerouted \n]
close $file
puts "metal: [llength $rerouted] nets rerouted ([llength $routed] routed, [dict size $cleared] tie nets cleared)"

check_antennas -report_file $final/antenna.rpt
check_placement -verbose
count_route_violations $final/drc.rpt
check_route_markers $final/drc.rpt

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

# reports on the extracted wires
set cells [patch_cells_sta $used]
report_stage_slacks $final/timing.rpt
check_shift_mode
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $final/setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack > $final/hold_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects $cells] -format end -group_path_count 40 > $final/patch_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects $cells] -format end -group_path_count 40 > $final/patch_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects $cells] -fields {slew cap fanout} > $final/patch_worst_setup.rpt
report_clock_latency -clock clk_core > $final/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt
report_design_area > $final/area.rpt
report_cell_usage > $final/cells.rpt

# margins by path group
source flow/path_groups.tcl
