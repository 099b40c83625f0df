# Scan: flop replacement after the floorplan, chain stitching by clock gate
# after the first global placement, and again by clock branch after the tree

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] == 0}]
  }
  string match sg13g2_tie* [[[$driver getInst] getMaster] getName]
}

proc replace_scan_flops {} {
  global scan_flops clock_gate_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $name]} continue
    set flop_name [$inst getName]
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] scan_swap]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        [$flop findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $flop rename $flop_name
    [$flop findITerm SCE] connect $scan_en
    incr swapped
  }

  # Gates that synthesis inferred have their test enable tied low. Shift
  # needs every gate open, so they follow scan_en.
  set opened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set sce [$inst findITerm SCE]
    if {![tied_off $sce]} continue
    $sce disconnect
    $sce connect $scan_en
    incr opened
  }
  puts "scan: $swapped flops replaced, $opened clock gates opened by scan_en"
}

# Source port of a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
  global clock_gate_master
  upvar #0 clock_source_of known
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists known($key)]} {
      set source $known($key)
      break
    }
    lappend seen $key
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source ""
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    if {$next eq "NULL"} {
      set source ""
      break
    }
    set net $next
  }
  foreach key $seen {
    set known($key) $source
  }
  return $source
}

# A synchronizer's first stage must never drive a scan output.
proc keep_sync_off_end {flops} {
  global sync_first_stage
  if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

proc link_chain {index flops} {
  set block [ord::get_db_block]
  set flops [keep_sync_off_end $flops]

  set previous [port_net scan_in\[$index\]]
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_[$flop getName]"]
      $q connect $previous
    }
  }

  # The scan output port leaves its tie cell for the last flop.
  set bterm [$block findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

# Clock gate of a clock pin, or the port where none lies on the way
proc clock_gate_of {iterm} {
  global clock_gate_master
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      return [$inst getName]
    }
    set next "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Items in nearest-neighbour order from a point; each item is {x y ...}.
proc nearest_order {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set d [distance $item $from]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    set from $item
  }
  return $order
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Chain order of flops given as {x y inst gate leaf latency}. Tiles are
# visited in serpentine order. In a tile each gate group is one stretch:
# the group that ended the last tile goes first, and the group that the
# next tile shares goes last, so that the hop between tiles stays on one
# gate. The others follow by latency, latest first, so that a hop between
# groups launches from the later one. Leaves of a gate go latest first as
# well, and flops of a leaf nearest first.
proc branch_order {flops tile} {
  global scan_leaf_step
  set tiles {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {int(floor($y / $tile))}]
    set column [expr {int(floor($x / $tile))}]
    set along [expr {$row % 2 ? -$column : $column}]
    dict lappend tiles [list $row $along] $flop
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]]

  set order {}
  set carry ""
  set from [lrange [lindex $flops 0] 0 1]
  for {set index 0} {$index < [llength $keys]} {incr index} {
    set groups {}
    foreach flop [dict get $tiles [lindex $keys $index]] {
      dict lappend groups [lindex $flop 3] $flop
    }
    set next_gates {}
    if {$index + 1 < [llength $keys]} {
      foreach flop [dict get $tiles [lindex $keys [expr {$index + 1}]]] {
        dict set next_gates [lindex $flop 3] 1
      }
    }

    set ranked {}
    dict for {gate members} $groups {
      set sum 0.0
      foreach flop $members {
        set sum [expr {$sum + [lindex $flop 5]}]
      }
      lappend ranked [list $gate [expr {$sum / [llength $members]}] [llength $members]]
    }
    set ranked [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]
    set first {}
    if {[dict exists $groups $carry]} {
      set first [list $carry]
    }
    set last {}
    set size 0
    foreach gate $ranked {
      if {$gate ni $first && [dict exists $next_gates $gate] && [llength [dict get $groups $gate]] > $size} {
        set last [list $gate]
        set size [llength [dict get $groups $gate]]
      }
    }
    set middle {}
    foreach gate $ranked {
      if {$gate ni $first && $gate ni $last} {
        lappend middle $gate
      }
    }

    foreach gate [concat $first $middle $last] {
      set leaves {}
      foreach flop [dict get $groups $gate] {
        dict lappend leaves [lindex $flop 4] $flop
      }
      set centres {}
      foreach leaf [dict keys $leaves] {
        set sum 0.0
        foreach flop [dict get $leaves $leaf] {
          set sum [expr {$sum + [lindex $flop 5]}]
        }
        set latency [expr {round($sum / [llength [dict get $leaves $leaf]] / $scan_leaf_step)}]
        lappend centres [concat [centroid [dict get $leaves $leaf]] [list $leaf $latency]]
      }
      # A hop between two leaves of one gate launches from the later leaf,
      # to within a step of the hold repair margin; leaves closer than that
      # go nearest first.
      foreach centre [lsort -integer -decreasing -index 3 [nearest_order $centres $from]] {
        foreach flop [nearest_order [dict get $leaves [lindex $centre 2]] $from] {
          lappend order [lindex $flop 2]
          set from [lrange $flop 0 1]
        }
      }
      set carry $gate
    }
  }
  return $order
}

# The order cut into count chains of equal length, the last one shorter
proc split_chains {order count} {
  set per_chain [expr {int(ceil([llength $order] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [lrange $order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  }
  return $chains
}

# Manhattan length of a chain's links, Q pin to SCD pin, in um
proc chain_length {flops} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0
  set previous ""
  foreach flop $flops {
    set box [[$flop findITerm SCD] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$previous ne ""} {
      set total [expr {$total + [distance $previous $here]}]
    }
    set box [[$flop findITerm Q] getBBox]
    set previous [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  expr {$total / double($dbu)}
}

# Scan flops of each clock port, as {x y inst gate leaf latency} in um. The
# latency proc gives a clock pin's arrival, or is empty before the tree.
proc scan_flops_by_clock {latency} {
  global scan_masters
  set bin 40
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {clk_core {} pclk {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [$inst findITerm CLK]
    set source [clock_source $clock]
    if {$source ni {clk_core pclk}} {
      error "scan: [$inst getName] is clocked from '$source'"
    }
    set gate [clock_gate_of $clock]
    lassign [$inst getLocation] x y
    # Before the tree every flop of a gate hangs on one net, so small bins
    # stand in for the leaves.
    set arrival 0.0
    if {$latency eq ""} {
      set leaf "[expr {$x / ($bin * $dbu)}] [expr {$y / ($bin * $dbu)}]"
    } else {
      set leaf [[$clock getNet] getName]
      set arrival [$latency $inst]
    }
    dict lappend found $source [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst $gate $leaf $arrival]
  }
  return $found
}

# Chains after the first global placement, by clock gate and location
proc stitch_scan_chains {} {
  global scan_chains scan_pclk_chain scan_tile
  set flops [scan_flops_by_clock ""]
  set index 0
  foreach chain [split_chains [branch_order [dict get $flops clk_core] $scan_tile] [expr {$scan_chains - 1}]] {
    link_chain $index $chain
    puts [format "scan: chain %d on clk_core, %d flops, %.0f um of links" $index [llength $chain] [chain_length $chain]]
    incr index
  }
  set chain [branch_order [dict get $flops pclk] $scan_tile]
  link_chain $scan_pclk_chain $chain
  puts [format "scan: chain %d on pclk, %d flops, %.0f um of links" $scan_pclk_chain [llength $chain] [chain_length $chain]]
}

# Shift-mode clock arrival of a flop at the fast corner, early and late
# averaged, in ns
proc shift_fast_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  set count 0
  foreach delay {min max} {
    set paths [$vertex path_iterator rise $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq "shift_fast"} {
        set sum [expr {$sum + [$path arrival]}]
        incr count
      }
    }
    $paths finish
  }
  if {$count == 0} {
    error "scan: no shift_fast clock arrival at [$inst getName]/CLK"
  }
  expr {1e9 * $sum / $count}
}

# Where a chain meets its ports: the net that feeds the first SCD, reached
# from scan_in through port and repair buffers or inverter pairs, and the
# pin that takes the last Q on the way to scan_out.
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [list [$inst findITerm X] 0]
  } elseif {[string match sg13g2_inv_* $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return ""
}

proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  set inverted 0
  while 1 {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$inverted} {
          error "scan: scan_in\[$index\] reaches its first SCD inverted"
        }
        return $net
      }
      set output [buffer_output [$iterm getInst]]
      if {$output ne ""} {
        set next [[lindex $output 0] getNet]
        set inverted [expr {$inverted ^ [lindex $output 1]}]
      }
    }
    if {$next eq "NULL"} {
      error "scan: scan_in\[$index\] reaches no SCD pin"
    }
    set net $next
  }
}

proc chain_tail {index} {
  set bterm [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set pin $bterm
  set net [$bterm getNet]
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    set output [buffer_output $inst]
    # A repair buffer that also drives functional loads belongs to the
    # function, so the walk stops at the net it drives.
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$output eq "" || $loads > 1} {
      if {$inverted} {
        error "scan: scan_out\[$index\] takes its last Q inverted"
      }
      return $pin
    }
    set inverted [expr {$inverted ^ [lindex $output 1]}]
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

# Whether a buffer input reaches nothing but scan_out ports
proc feeds_scan_out_only {iterm} {
  set nets [list [[lindex [buffer_output [$iterm getInst]] 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set output [buffer_output [$load getInst]]
      if {$output eq ""} {
        return 0
      }
      lappend nets [[lindex $output 0] getNet]
    }
  }
  return 1
}

# Net of every signal pin but SCD, by instance and pin name
proc pin_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set nets $name/$pin [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $nets
}

# Buffers and inverters left driving nothing, with their nets
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set net [[lindex [buffer_output $inst] 0] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Chains again after the clock tree, by clock branch: each gate group is
# one stretch in a tile, and its leaves are visited one after the other.
# Clocks must be propagated and parasitics estimated.
proc restitch_scan_chains {} {
  global scan_chains scan_pclk_chain scan_tile
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set flops [scan_flops_by_clock shift_fast_arrival]
  set chains [split_chains [branch_order [dict get $flops clk_core] $scan_tile] [expr {$scan_chains - 1}]]
  lappend chains [branch_order [dict get $flops pclk] $scan_tile]
  if {$scan_pclk_chain != $scan_chains - 1} {
    error "scan: the pclk chain must be the last"
  }

  # hops by kind, for the stage log
  set kinds {}
  dict for {clock members} $flops {
    foreach flop $members {
      dict set kinds [lindex $flop 2] [lrange $flop 3 5]
    }
  }
  set hops {gates 0 later 0 leaves 0}
  foreach chain $chains {
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
      lassign [dict get $kinds $launch] launch_gate launch_leaf launch_arrival
      lassign [dict get $kinds $capture] capture_gate capture_leaf capture_arrival
      if {$launch_gate ne $capture_gate} {
        dict incr hops gates
        if {$capture_arrival > $launch_arrival} {
          dict incr hops later
        }
      } elseif {$launch_leaf ne $capture_leaf} {
        dict incr hops leaves
      }
    }
  }
  puts "scan: [dict get $hops gates] hops between clock gates, [dict get $hops later] of them to a later clock,\
    [dict get $hops leaves] between leaves of one gate"

  set ends {}
  set tail_pins {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set tail [chain_tail $index]
    dict set ends $index [list [chain_head $index] $tail]
    if {[$tail getTypeName] eq "dbITerm"} {
      if {![feeds_scan_out_only $tail]} {
        error "scan: [[$tail getInst] getName] drives more than scan_out\[$index\]"
      }
      lappend tail_pins "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
    }
  }
  set before [pin_nets]
  foreach chain $chains {
    foreach flop $chain {
      set scd [$flop findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
    }
  }

  set index 0
  foreach chain $chains {
    set chain [keep_sync_off_end $chain]
    lassign [dict get $ends $index] previous tail
    foreach flop $chain {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${index}_[$flop getName]"]
        $q connect $previous
      }
    }
    $tail disconnect
    $tail connect $previous
    set clock [expr {$index == $scan_pclk_chain ? "pclk" : "clk_core"}]
    puts [format "scan: chain %d on %s, %d flops, %.0f um of links" $index $clock [llength $chain] [chain_length $chain]]
    incr index
  }
  puts "scan: [remove_dead_buffers] buffers left without loads removed"

  # Only SCD pins, the pins that take scan_out and the Q pins that had no
  # net may have moved. Anything else would change the function.
  set after [pin_nets]
  set moved 0
  dict for {pin net} $before {
    if {![dict exists $after $pin] || $pin in $tail_pins} continue
    set now [dict get $after $pin]
    if {$now ne $net && !($net eq "" && [string match scan_link_* $now])} {
      puts "scan: $pin moved from net '$net' to '$now'"
      incr moved
    }
  }
  if {$moved} {
    error "scan: restitching moved $moved pins that are not scan pins"
  }
}
