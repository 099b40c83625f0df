# Placement: global placement, scan stitching, repair and legalization

source flow/settings.tcl
source flow/scan.tcl
source flow/spares.tcl

read_views
read_db $build/pdn/$design.odb
read_sdc $sdc_func

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/place

# SRAM registers at their pins
# The registers of an SRAM's own unit that take its outputs (through up to
# four gates) or drive its inputs (through up to two) are found by
# connection and placed in the rows beside the pin they serve, outside the
# halo. They stay locked through global placement, so the first read-mux
# level between two facing SRAMs is drawn into the channel between them.
set flop_masters [concat [dict keys $scan_flops] $scan_masters]

proc sequential {inst} {
  global flop_masters
  expr {[lsearch -exact $flop_masters [[$inst getMaster] getName]] >= 0}
}

proc unit_of {name} {
  lindex [split [string map {\\ {}} $name] .] 0
}

# pins on the other end of a net, inputs or outputs
proc net_ends {net inst io} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm getIoType] ne $io} continue
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} continue
    lappend found $iterm
  }
  return $found
}

proc pin_registers {iterm} {
  set macro [$iterm getInst]
  set unit [unit_of [$macro getName]]
  if {[$iterm getIoType] eq "OUTPUT"} {
    set io INPUT
    set other OUTPUT
    set depth 4
  } else {
    set io OUTPUT
    set other INPUT
    set depth 2
  }
  set found {}
  set front [list [list [$iterm getNet] $macro]]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net from
      foreach end [net_ends $net $from $io] {
        set inst [$end getInst]
        if {[sequential $inst]} {
          if {[unit_of [$inst getName]] eq $unit} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq $other && [$pin getNet] ne "NULL"} {
              lappend next [list [$pin getNet] $inst]
            }
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

set core [$block getCoreArea]
set row_h [expr {round($row_y * $dbu)}]
set site_w [expr {round($site_x * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]

# first free site within 100 um of x in a row, or none
proc free_x {row_taken y x width} {
  upvar $row_taken taken
  global site_w site_x
  for {set step 0} {$step * $site_x < 100} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_w}] [expr {$x - $step * $site_w}]] {
      set clash 0
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  return ""
}

set anchored [dict create]
set taken [dict create]
set anchor_report [open $reports/sram_registers.rpt w]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set counts {out 0 in 0}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    set side [expr {[$iterm getIoType] eq "OUTPUT" ? "out" : "in"}]
    set bit 0
    regexp {\[(\d+)\]} $pin -> bit
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set below [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]

    # outputs in the two rows next to the halo, inputs in the two beyond,
    # and past any placement blockage there
    set row [expr {($side eq "out" ? 0 : 2) + $bit % 2}]
    foreach inst [pin_registers $iterm] {
      if {[dict exists $anchored [$inst getName]]} continue
      set width [[$inst getMaster] getWidth]
      set x [expr {$pin_x - $width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
      set shift $row
      while 1 {
        if {$below} {
          set y [expr {[$box yMin] - $halo - ($shift + 1) * $row_h}]
          set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
        } else {
          set y [expr {[$box yMax] + $halo + $shift * $row_h}]
          set y [expr {[$core yMin] + (($y - [$core yMin] + $row_h - 1) / $row_h) * $row_h}]
        }
        set clear 1
        foreach area $blocked {
          if {$y < [$area yMax] && $y + $row_h > [$area yMin] && $x < [$area xMax] && $x + $width > [$area xMin]} {
            set clear 0
          }
        }
        if {$clear} {
          set free [free_x taken $y $x $width]
          if {$free ne ""} break
        }
        incr shift
      }
      set x $free
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict set anchored [$inst getName] [$macro getName]
      dict incr counts $side
      puts $anchor_report [format "%-56s %-12s %s" [$inst getName] $pin [$macro getName]]
    }
  }
  puts [format "place: %s, %d output and %d input registers at its pins" [$macro getName] \
    [dict get $counts out] [dict get $counts in]]
}
close $anchor_report

# density from the area of the cells over the free rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$box xMax], [$rbox xMax]) - max([$box xMin], [$rbox xMin])}]
    set dy [expr {min([$box yMax], [$rbox yMax]) - max([$box yMin], [$rbox yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - double($dx) * $dy}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set place_density [expr {$cell_area / $row_area + $place_density_addon}]
puts [format "place: cells fill %.1f%% of the free rows, target density %.2f" \
  [expr {100 * $cell_area / $row_area}] $place_density]

# first global placement
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# scan chains by location
stitch_scan_chains

# Port buffers go in after stitching, because the chains join the scan
# ports' own nets and would pass a buffer put in earlier.
buffer_ports -inputs -outputs
# buffer_ports passes over two inputs: test_mode, which the constraints hold
# by case analysis, and rst_core_n, which it left bare in the run at 3ecc0b7
# (its net went straight to the reset synchronizer's two flops and the test
# bypass mux). Each gets its buffer by name.
set port_buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
# Timing repair removes buffers it finds on a path, and it took the one on
# rst_core_n away again in the first run with it, so both are kept by
# dont_touch.
foreach port {test_mode rst_core_n} {
  insert_buffer -net [get_nets $port] -buffer_cell $port_buffer_cell \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  set port_net [[$block findBTerm $port] getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} {
    error "place: $port drives [llength $port_loads] pins after its buffer went in"
  }
  set_dont_touch [get_cells [[[lindex $port_loads 0] getInst] getName]]
}

# spare cells, after the chains so that they join none
place_spare_cells $reports/spares.rpt
global_placement -incremental -density $place_density -pad_left $place_pad -pad_right $place_pad

# The anchored registers are legalized with the rest from here on.
foreach name [dict keys $anchored] {
  [$block findInst $name] setPlacementStatus PLACED
}

# repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_spare_cells $reports/spare_counts.rpt

# supplies of the placed cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set report [open $reports/unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  error "place: unconstrained endpoints\n$unconstrained"
}
report_worst_slack -max > $reports/timing.rpt
report_tns >> $reports/timing.rpt
report_worst_slack -min >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/hold_paths.rpt
report_checks -path_delay max -through [get_pins */A_DOUT*] \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/sram_read_paths.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v
