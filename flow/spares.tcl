# Spare cells for metal-only changes

# region of a register name, by the longest matching prefix
proc spare_region_of {name} {
  global spare_regions
  set best ""
  set length 0
  foreach {region prefix} $spare_regions {
    if {[string first $prefix $name] == 0 && [string length $prefix] > $length} {
      set best $region
      set length [string length $prefix]
    }
  }
  return $best
}

proc spare_sequential {master} {
  regexp {^sg13g2_s?dfrbpq?_} $master
}

proc spare_input_mterms {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK RESET} && [$mterm getIoType] eq "INPUT"} {
      lappend found $mterm
    }
  }
  return $found
}

proc spare_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Areas that spares must keep out of, in DBU: every macro with its halo and
# the register rows along its pins, where the pin access is tight, the west
# corridor beside the slot buffers, which carries the wires between the
# channels, and every placement blockage (the ECO room and the column gap).
proc spare_keepouts {block} {
  global slot_master macro_halo sram_register_rows row_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round(($macro_halo + $sram_register_rows * $row_y) * $dbu)}]
  set boxes {}
  set slots_x0 Inf
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$master getName] eq $slot_master} {
      set slots_x0 [expr {min($slots_x0, [$box xMin])}]
    }
  }
  if {$slots_x0 == Inf} {
    error "spares: no slot buffer found"
  }
  set core [$block getCoreArea]
  lappend boxes [list [$core xMin] [$core yMin] [expr {int($slots_x0)}] [$core yMax]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Places one spare set a region as a cluster of rows at the free spot
# nearest the median of the region's registers, and writes the report.
# The cells are FIRM, so later placement and legalization work round them.
proc place_spare_cells {report_file} {
  global spare_set spare_regions spare_tie spare_cluster_width spare_fill spare_reach
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # registers by region
  set registers {}
  foreach inst [$block getInsts] {
    if {![spare_sequential [[$inst getMaster] getName]]} continue
    set region [spare_region_of [string map {\\ {}} [$inst getName]]]
    if {$region eq ""} continue
    dict lappend registers $region [$inst getLocation]
  }

  # the set, as tie cell and spare pairs
  set tie_master [$db findMaster $spare_tie]
  set cells {}
  set length 0
  foreach {kind count} $spare_set {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      error "spares: no cell $kind"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master
      set length [expr {$length + [$master getWidth]}]
      if {[llength [spare_input_mterms $master]]} {
        set length [expr {$length + [$tie_master getWidth]}]
      }
    }
  }

  # cluster outline
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set width [expr {round($spare_cluster_width * $dbu / $site_w) * $site_w}]
  set rows [expr {int(ceil($length / $spare_fill / $width))}]
  set height [expr {$rows * $row_h}]
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set keepouts [spare_keepouts $block]

  set report [open $report_file w]
  puts $report [format "spare cells: %d a set, cluster %.1f x %.1f um in %d rows" \
    [llength $cells] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $rows]
  puts $report [format "%-4s %6s %10s %10s %10s %10s %8s %9s %9s" region regs target_x target_y middle_x middle_y "off um" "own" "any"]
  set targets {}

  set step_x [expr {round(20.0 * $dbu / $site_w) * $site_w}]
  set placed {}
  foreach {region prefix} $spare_regions {
    if {![dict exists $registers $region]} {
      error "spares: region $region ($prefix) has no registers"
    }
    set points [dict get $registers $region]
    set target_x [spare_median [lmap point $points {lindex $point 0}]]
    set target_y [spare_median [lmap point $points {lindex $point 1}]]

    # free outline nearest the target, on the site and row grid
    set candidates {}
    set reach [expr {round(1600.0 * $dbu)}]
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $row_h} {
      for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step_x} {
        lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
    set found ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance dx dy
      set x0 [expr {$target_x - $width / 2 + $dx}]
      set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_w) * $site_w}]
      set y0 [expr {$target_y - $height / 2 + $dy}]
      set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_h) * $row_h}]
      set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
      if {$x0 < [$core xMin] || $y0 < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue
      set clear 1
      foreach other [concat $keepouts $placed] {
        if {[spare_boxes_overlap $box $other]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      for {set y $y0} {$y < $y0 + $height} {incr y $row_h} {
        set covered 0
        foreach span [expr {[dict exists $row_boxes $y] ? [dict get $row_boxes $y] : {}}] {
          if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x0 + $width} {
            set covered 1
          }
        }
        if {!$covered} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set found $box
        break
      }
    }
    if {$found eq ""} {
      error "spares: no free spot within 1,600 um of region $region"
    }
    lappend placed $found
    lassign $found x0 y0

    # tie cell and spare side by side, with a free gap after each pair
    set x $x0
    set y $y0
    set index 0
    foreach master $cells {
      set name spare_${region}_$index
      set pair [list $master]
      set inputs [spare_input_mterms $master]
      if {[llength $inputs]} {
        set pair [list $tie_master $master]
      }
      set pair_w 0
      foreach cell $pair {
        set pair_w [expr {$pair_w + [$cell getWidth]}]
      }
      set gap [expr {int(ceil($pair_w * (1.0 / $spare_fill - 1) / $site_w)) * $site_w}]
      if {$x + $pair_w > $x0 + $width} {
        set x $x0
        incr y $row_h
        if {$y >= $y0 + $height} {
          error "spares: region $region's set does not fit its cluster"
        }
      }
      set orient [lindex [lindex [dict get $row_boxes $y] 0] 2]
      if {[llength $inputs]} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set net [odb::dbNet_create $block ${name}_low]
        foreach iterm [$tie getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
            $iterm connect $net
          }
        }
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        $tie setDoNotTouch 1
        incr x [$tie_master getWidth]
      }
      set spare [odb::dbInst_create $block $master $name]
      foreach mterm $inputs {
        [$spare findITerm [$mterm getName]] connect $net
      }
      $spare setOrient $orient
      $spare setLocation $x $y
      $spare setPlacementStatus FIRM
      $spare setDoNotTouch 1
      if {[llength $inputs]} {
        $net setDoNotTouch 1
      }
      incr x [expr {[$master getWidth] + $gap}]
      incr index
    }

    dict set targets $region [list $target_x $target_y [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
  }

  # Registers of each region within reach of its own cluster's middle, and
  # of any cluster's
  foreach {region prefix} $spare_regions {
    lassign [dict get $targets $region] target_x target_y middle_x middle_y
    set points [dict get $registers $region]
    set own 0
    set any 0
    foreach point $points {
      lassign $point px py
      if {abs($px - $middle_x) + abs($py - $middle_y) <= $spare_reach * $dbu} {
        incr own
      }
      foreach other [dict values $targets] {
        lassign $other - - other_x other_y
        if {abs($px - $other_x) + abs($py - $other_y) <= $spare_reach * $dbu} {
          incr any
          break
        }
      }
    }
    puts $report [format "%-4s %6d %10.1f %10.1f %10.1f %10.1f %8.1f %8.0f%% %8.0f%%" $region [llength $points] \
      [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] \
      [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}] \
      [expr {(abs($middle_x - $target_x) + abs($middle_y - $target_y)) / double($dbu)}] \
      [expr {100.0 * $own / [llength $points]}] [expr {100.0 * $any / [llength $points]}]]
  }
  close $report
  puts "spares: [expr {[llength $cells] * [llength $placed]}] spare cells in [llength $placed] clusters"
}

# Counts the spares by region and kind against the settings, and checks
# that each is dont_touch, its inputs tied, its outputs open and its place
# clear of the keep-outs. Fails on any difference.
proc check_spare_cells {report_file} {
  global spare_set spare_regions
  set block [ord::get_db_block]
  set keepouts [spare_keepouts $block]
  set counts {}
  set faults {}
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+)_(\d+)(_tie)?$} $name -> region index tie]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[spare_boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        lappend faults "$name stands in a keep-out"
        break
      }
    }
    if {$tie ne ""} continue
    dict incr counts "$region [$master getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend faults "$name drives [$net getName]"
        }
      } elseif {$net eq "NULL" || [$net getName] ne "${name}_low"} {
        lappend faults "$name/[[$iterm getMTerm] getName] is not tied"
      }
    }
  }

  set report [open $report_file w]
  set kinds [dict keys $spare_set]
  puts $report [format "%-22s %s" kind [join [lmap {region prefix} $spare_regions {format %4s $region}] " "]]
  foreach kind $kinds {
    set line [format "%-22s" $kind]
    foreach {region prefix} $spare_regions {
      set have [expr {[dict exists $counts "$region $kind"] ? [dict get $counts "$region $kind"] : 0}]
      append line [format " %4d" $have]
      if {$have != [dict get $spare_set $kind]} {
        lappend faults "region $region has $have $kind, not [dict get $spare_set $kind]"
      }
    }
    puts $report $line
  }
  dict for {key count} $counts {
    if {[lindex $key 1] ni $kinds} {
      lappend faults "region [lindex $key 0] has $count [lindex $key 1], a kind outside the set"
    }
  }
  puts $report [format "spare and tie cell area %.1f um2" $area]
  foreach fault $faults {
    puts $report "FAIL $fault"
  }
  close $report
  if {[llength $faults]} {
    error "spares: [llength $faults] faults, first: [lindex $faults 0]"
  }
  puts [format "spares: counts by region and kind as set, %.1f um2 with tie cells" $area]
}
