# Layout settings by stage

set design   $::env(DESIGN)
set build    $::env(BUILD)
set kit      $::env(PLATFORM_DIR)
set sdc_func $::env(SDC_FUNC)

# kit views
set tech_lef  $kit/lef/sg13g2_tech.lef
set cell_lef  $kit/lef/sg13g2_stdcell.lef
set cell_slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set slot_master    RM_IHPSG13_1P_1024x64_c2_bm_bist
set channel_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cov_master     RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters  [list $slot_master $channel_master $cov_master]
set site     CoreSite
set site_x   0.48
set row_y    3.78

# Cells that layout must not add: probes, fill and decap, antenna diodes,
# the gate without a test enable, and three-state drivers.
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
                     sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}

proc read_physical_views {} {
  global tech_lef cell_lef kit macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
  }
}

# SRAM timing views
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is the picofarad. That is the 0.064 pF of the largest load in
# its delay tables written in farads, but the timer reads it as zero and
# buffers every A_DOUT pin. The layout reads a copy with 0.064 (make rule
# macro-libs).
set macro_lib_dir $::env(MACRO_LIB_DIR)

proc macro_lib {master view} {
  global macro_lib_dir
  return $macro_lib_dir/${master}_$view.lib
}

proc read_views {} {
  global cell_slow macro_masters
  define_corners slow
  read_physical_views
  read_liberty $cell_slow
  foreach master $macro_masters {
    read_liberty [macro_lib $master slow_1p08V_125C]
  }
}

# From the clock tree on, the layout times both modes of the committed
# constraints, each at both corners: four scenes named MODE_CORNER. Repair
# then meets hold, recovery and removal in the shift mode as well, where
# scan_en is free and test_mode bypasses the reset synchronizers. The kit
# gives the SRAMs' fast view at -55 C and the cells' at -40 C.
set sdc_files [dict create func $sdc_func shift $::env(SDC_SHIFT)]

proc corner_libraries {corner} {
  global cell_slow cell_fast macro_masters
  set view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set files [list [dict get [list slow $cell_slow fast $cell_fast] $corner]]
  foreach master $macro_masters {
    lappend files [macro_lib $master $view]
  }
  return $files
}

proc read_corner_views {} {
  read_physical_views
  foreach corner {slow fast} {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
}

# The corner of a scene, from its name
proc scene_corner {scene} {
  lindex [split $scene _] end
}

# Scenes first, so that each mode's constraints are read with its scenes
# in place. Reading them again after the tree replaces the port budgets
# with ones that follow it.
proc read_mode_constraints {} {
  global sdc_files
  if {[llength [sta::scenes]] < 4} {
    foreach mode [dict keys $sdc_files] {
      set_mode $mode
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }
  dict for {mode file} $sdc_files {
    read_sdc -mode $mode $file
  }
  set_mode func
}

# Wire RC by corner
# Sign-off extracts once with the kit's rules and scales every capacitance
# by 1.12 at the slow corner and 0.88 at the fast one. Estimates take the
# platform's layer values with the same factors, and the extracted SPEF is
# read at each corner with its capacitance unit scaled.
set corner_cap_scale {slow 1.12 fast 0.88}

proc set_corner_rc {} {
  global kit corner_cap_scale
  set file [open $kit/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scale [dict get $corner_cap_scale [scene_corner $corner]]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command options]} continue
      set at [lsearch -exact $options -capacitance]
      if {$at >= 0} {
        lset options [expr {$at + 1}] [expr {[lindex $options [expr {$at + 1}]] * $scale}]
      }
      $command {*}$options -corner $corner
    }
  }
}

proc read_corner_spef {nominal} {
  global corner_cap_scale
  foreach corner {slow fast} {
    set scale [dict get $corner_cap_scale $corner]
    set scaled [file rootname $nominal]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
    if {[catch {exec grep -c -m1 "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "spef: $scaled has no capacitance unit of $scale PF"
    }
    foreach scene [sta::scenes] {
      if {[scene_corner [$scene name]] eq $corner} {
        read_spef -corner [$scene name] $scaled
      }
    }
  }
}

# Worst setup, hold, recovery and removal slack and setup TNS of each
# scene, in ns. Recovery and removal are the timer's asynchronous group.
proc scene_slacks {scene} {
  set slacks [list setup [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_delay $delay -scenes [$scene name] -path_group asynchronous \
      -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "timing: no $check check in scene [$scene name]"
    }
    lappend slacks $check [get_property [lindex $paths 0] slack]
  }
  return $slacks
}

proc report_stage_slacks {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    puts $out [format "%-10s setup %7.3f  tns %9.3f  hold %7.3f  recovery %7.3f  removal %7.3f" \
      [$scene name] {*}[dict values [scene_slacks $scene]]]
  }
  close $out
}

# The shift mode must be met after every repair, in all four checks. The
# functional mode's setup is judged on the extracted wires at sign-off.
proc check_shift_mode {} {
  foreach scene [sta::scenes] {
    if {![string match shift_* [$scene name]]} continue
    dict for {check slack} [scene_slacks $scene] {
      if {$check ne "tns" && $slack < 0} {
        error "timing: [$scene name] misses $check by [format %.3f [expr {-$slack}]] ns"
      }
    }
  }
  puts "timing: shift mode met at both corners"
}

# SRAM clock pins, found by master
proc sram_clock_pins {} {
  global macro_masters
  set pins {}
  foreach master $macro_masters {
    foreach inst [get_cells * -filter "ref_name == $master"] {
      lappend pins [get_pins -of_objects $inst -filter "name == A_CLK"]
    }
  }
  return $pins
}

# floorplan: outline
set core_utilization 0.52
set aspect_ratio     1.4
set core_margin      10.0

# floorplan: macros
# Slot buffers stand in two columns and four rows west of the logic. Rows 1
# and 3 face down (R0) and rows 2 and 4 face up (MX), so that channel A lies
# between rows 1 and 2, and channel B between rows 3 and 4. Capture sits in
# the west corridor beside the sample pins, and its wires to both channels
# run up and down through it, so it is wider than the pins alone need.
set west_corridor 100.0
set column_gap    50.0
set back_to_back  20.0
set min_channel   120.0
set macro_halo    15.0

# Carrier, row, column and orientation of each slot buffer. The read mux's
# first level joins carriers 0 and 1, 2 and 3 and so on, bit by bit, so each
# such pair faces itself across a channel in one column.
set slot_rows {
  0 {0 0 R0}  1 {1 0 MX}
  2 {0 1 R0}  3 {1 1 MX}
  4 {2 0 R0}  5 {3 0 MX}
  6 {2 1 R0}  7 {3 1 MX}
}

# floorplan: room for the functional ECO
# A placement blockage keeps every placement, repair and legalization step
# out of a strip of rows under the channel store's write-data pins, just
# outside its halo, so that the narrowing stage's patch finds free sites
# beside the pins it writes. The blockage is taken away before the last fill,
# so the strip holds only fill cells, which the ECO removes. The floorplan
# check measures what is left free on the final layout.
set eco_room_rows   3
set eco_room_min    5000.0

# floorplan: pins, heights as shares of the core's height
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set sample_pins_center 0.5
set sample_pins_span   200.0
set soft_pins_center   0.5
set soft_pins_span     120.0
# The clock pin sits just east of the slot buffer columns, so that its trunk
# runs north through the logic and crosses no macro.
set clock_pin_east     40.0

# routing layers
set signal_layers Metal1-Metal5
set clock_layers  Metal3-Metal5
set top_signal_layer Metal5
set tracks {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
}

# power grid
set rail_width     0.44
set strap_layer    TopMetal1
set strap_width    2.2
set strap_spacing  2.0
set strap_pitch    50.4
set strap_offset   10.0
set macro_layer    Metal5
set macro_width    2.0
set macro_spacing  2.0
# A Metal5 pair must cross the short VDD! pins, which end 38.8 um from the
# pin edge. Pairs therefore start this far in from both edges of each macro.
set macro_edge     8.0
set macro_pitch    48.0

# placement
# The target density follows from the cells' area over the rows that are
# free, plus this much, so that the cells spread over the whole logic region
# instead of packing to a fixed density and leaving the east side bare.
set place_density_addon 0.06
# Utilization may grow this much over the floorplan's by repair
set place_growth  0.08
set place_pad     1
set setup_margin  0.0

# Registers that read an SRAM's outputs or hold its inputs stand in these
# rows beside its pin edge, outside the halo, before global placement.
set sram_register_rows 4

# placement: spare cells
# One set a region, sized in the specification (Floorplan, Spare cells) from
# the rounding patch mapped onto these kinds. Every input of a spare is tied
# low by its own tie cell, and flip-flops keep their clock tied too.
set spare_set {
  sg13g2_inv_1         13
  sg13g2_buf_1          2
  sg13g2_buf_4          2
  sg13g2_nand2_1       14
  sg13g2_nor2_1        18
  sg13g2_xor2_1         2
  sg13g2_xnor2_1        2
  sg13g2_a21oi_1       16
  sg13g2_o21ai_1        8
  sg13g2_mux2_1         6
  sg13g2_dlygate4sd3_1  4
  sg13g2_tiehi          2
  sg13g2_tielo          2
  sg13g2_dfrbpq_1       4
}
set spare_tie sg13g2_tielo
# Region of each set and the register names that find it; the longest
# prefix wins, so the write-back stage is a region of its own.
set spare_regions {
  wb  u_est.u_narrow.
  cap u_cap.
  sch u_sch.
  rdm u_rdm.
  est u_est.
  trk u_wcb.u_cov.
  cmb u_wcb.
  det u_det.
  out u_det.u_output.
  reg u_reg.
}
# Farthest distance (Manhattan, um) from a change's pins to the spare that
# serves it, from 0.25 ns of wire delay at slow behind a x1 spare
set spare_reach         250.0
set spare_cluster_width 60.0
# share of the cluster's rows that its cells fill
set spare_fill          0.5

# scan
set scan_chains    8
set scan_pclk_chain 7
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set clock_gate_master sg13g2_slgcp_1
set sync_first_stage {*.u_sync*.stage*}
# Chains are ordered tile by tile, in um. A larger tile joins more of a
# clock gate's flops into one stretch, at little cost in scan wire.
set scan_tile 320.0
# Leaves of one gate whose arrivals fall in one step of this size (the hold
# repair margin, in ns) are visited nearest first, the steps latest first.
set scan_leaf_step 0.03

# clock tree
set cts_root_buffer  sg13g2_buf_16
# buf_4 is back in the list now that every detailed route blocks its output
# notch. The tree settings were chosen by flow/tree_study.tcl and
# flow/clock_power.tcl on the placed database of release 1.1, against
# these settings at 16.6 mW and 93 ps of skew (runs/release_1_1.rst).
# Without buf_4 the tree took 5% more clock power, with buf_4 forced at
# the leaves 8% more and 125 ps. The builder's own leaf slew aim of 84 ps
# took 23% more and made the tree 0.45 ns later, an aim of 0.12 ns 9% more.
# Leaves of six took as much power as leaves of eight, with 144 ps.
# On the spare-cell placement of release 1.2 the 1.1 aim of 0.14 ns gave
# 2,433 buffers and 16.58 mW by the same estimate, over 1.1's figure. An aim
# of 0.16 ns gave 1,898 buffers, 15.82 mW and 115 ps of skew against 133,
# 0.18 ns 15.84 mW with the tree 0.2 ns later, and buf_2 forced at the
# leaves 16.63 mW (runs/release_1_2.rst, Clock power). The largest clock-pin
# slew at slow is then about 0.17 ns, against the 150 ps at typical that
# sign-off allows.
set cts_buffers      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# The kit's cells allow a fanout of 8, on clock nets too.
set cts_cluster_size 8
set cts_max_slew     0.16
set cts_max_skew     0.25
set cts_ndr          root_only
set clock_limit      3.0

# The SRAM clock pins hang on a branch of their own, taken from the clock
# port, so that they lead the registers at their pins. The hold lead and the
# setup lead must stay in this band at each corner (specification,
# Memories), in ns.
set sram_branch_root  sram_clock_root
set sram_branch_net   clk_sram
set sram_branch_skew  0.10
set sram_branch_slew  0.12
# Cells between the clock port and the register tree. The branch reaches
# the farthest SRAM over 3 mm of wire in about 1.0 ns at slow whatever the
# builder's aim, while the register tree's depth moves by 0.2 ns from one
# placement to the next, so the lead is set on the register side.
set register_tree_delay {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
set sram_clock_lead   {slow {0.79 3.40} fast {0.33 1.70}}

# timing repair after the tree
# Hold is repaired to this margin on top of the constraints' 0.05 ns
# uncertainty, at both corners on their own RC. It covers the difference
# between the flow's extraction and sign-off's, measured on this design in
# the closure record.
set hold_margin 0.03

# Hold cells that the final stage allows by path group, the budgets of the
# specification (Memories, Scan)
set hold_cell_budget {sram_write 1000 scan_shift 50}

# global routing
# Capacity is cut most on the layers that pin access crowds. Metal1 carries
# the rails and the cells' own pins, so only short hops are routed there.
# Metal2 keeps 40% of its tracks. At 35%, the read-mux wires that climb
# from channel B into the gap between the slot-buffer columns took one track
# more than six gcells at the gap's mouth had (runs/release_1_0_1.rst).
# Metal3 keeps 65%. The read-mux selects run along the first mux level of
# the upper channel of column A, and at its east mouth one Metal3 edge was
# one track over with half the layer (1.1), then with 55% once the spare
# cells went in, and the Metal1 edge there with 60% (runs/release_1_2.rst).
set route_adjustments {
  Metal1 0.80
  Metal2 0.60
  Metal3 0.35
  Metal4 0.15
  Metal5 0.15
}
# The deck asks 0.22 um of Metal1 space beside the macros' wide edge
# shapes, where the router keeps the LEF's 0.21 um, so Metal1 wiring stays
# this far from every macro outline.
set macro_metal1_keepout 1.0
set antenna_diode  sg13g2_antennanp
set antenna_margin 10

# Any gcell edge over its adjusted capacity fails global routing, because
# the adjustments keep the pin-access room that detailed routing needs. The
# router's output is read for the total of its last congestion table.
proc check_overflow {route_log} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log]
  if {[llength $totals] == 0} {
    error "global route: no congestion table in the router's output"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    error "global route: $overflow tracks over the adjusted capacity"
  }
  puts "global route: no gcell edge over its adjusted capacity"
}

# Output pins with a notch
# The Metal1 output pin of buf_4 is C-shaped, open to the east, with a
# 0.76 x 0.77 um notch. Where the router drops its via into the notch it
# fills the gaps to the pin with small Metal1 patches. The merged metal is
# sound and the router's own checker passes it, but sign-off's routing
# check reports a 25 nm Metal1 spacing there when the cell sits about 4 um
# inside a tile edge in all three of its tilings (runs/routing_marker.rst).
# A Metal1 blockage in the notch during detailed routing sends the via to
# the pin's west tab, and is removed before the database is written. The
# notch is read from the master, and the blockage stands this far inside it.
set notch_blocked_masters {sg13g2_buf_4}
set notch_clearance 0.18

# The nor3 outputs have no via site outside their notch, so they are left
# open, and the vias in their notches are counted after each route.
set notch_counted_masters {sg13g2_nor3_1 sg13g2_nor3_2}

proc metal1_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc output_mterm {master} {
  set outputs [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set mterm
  }]
  if {[llength $outputs] != 1} {
    error "pin notches: [$master getName] has [llength $outputs] signal outputs, not 1"
  }
  return [lindex $outputs 0]
}

proc box_covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

# A box that several shapes cover together, cut at every shape edge in it
proc box_covered_by_all {boxes xs ys x0 y0 x1 y1} {
  set cuts_x [lsort -integer -unique [concat $x0 $x1 [lmap x $xs {
    if {$x <= $x0 || $x >= $x1} continue
    set x
  }]]]
  set cuts_y [lsort -integer -unique [concat $y0 $y1 [lmap y $ys {
    if {$y <= $y0 || $y >= $y1} continue
    set y
  }]]]
  for {set i 0} {$i < [llength $cuts_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $cuts_y] - 1} {incr j} {
      if {![box_covered $boxes [lindex $cuts_x $i] [lindex $cuts_y $j] \
              [lindex $cuts_x [expr {$i + 1}]] [lindex $cuts_y [expr {$j + 1}]]]} {
        return 0
      }
    }
  }
  return 1
}

proc boxes_overlap {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Notches of a master's output pin on Metal1, in the cell's own coordinates
# (database units). The pin's bounding box is cut into strips between
# neighbouring edges of its shapes, once in columns and once in rows. A strip
# that no shape covers, that the shapes close in along three whole sides and
# that holds no shape of another pin is a notch, where a via can land off
# the pin's metal.
proc pin_notches {master} {
  set pin_boxes [metal1_boxes [output_mterm $master]]
  set other_boxes {}
  foreach mterm [$master getMTerms] {
    if {$mterm ne [output_mterm $master]} {
      lappend other_boxes {*}[metal1_boxes $mterm]
    }
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $pin_boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $pin_boxes {list [lindex $box 1] [lindex $box 3]}]]]

  set notches {}
  foreach direction {column row} {
    if {$direction eq "column"} {
      set across $xs
      set along $ys
    } else {
      set across $ys
      set along $xs
    }
    for {set i 0} {$i < [llength $across] - 1} {incr i} {
      set low [lindex $across $i]
      set high [lindex $across [expr {$i + 1}]]

      # runs of uncovered cells along the strip
      set runs {}
      set run_start {}
      for {set j 0} {$j < [llength $along] - 1} {incr j} {
        set a0 [lindex $along $j]
        set a1 [lindex $along [expr {$j + 1}]]
        if {$direction eq "column"} {
          set covered [box_covered $pin_boxes $low $a0 $high $a1]
        } else {
          set covered [box_covered $pin_boxes $a0 $low $a1 $high]
        }
        if {!$covered && $run_start eq ""} {
          set run_start $a0
        } elseif {$covered && $run_start ne ""} {
          lappend runs [list $run_start $a0]
          set run_start {}
        }
      }
      if {$run_start ne ""} {
        lappend runs [list $run_start [lindex $along end]]
      }

      foreach run $runs {
        lassign $run a0 a1
        if {$direction eq "column"} {
          set box [list $low $a0 $high $a1]
        } else {
          set box [list $a0 $low $a1 $high]
        }
        lassign $box x0 y0 x1 y1
        set sides [expr {[box_covered_by_all $pin_boxes $xs $ys [expr {$x0 - 1}] $y0 $x0 $y1]
                       + [box_covered_by_all $pin_boxes $xs $ys $x1 $y0 [expr {$x1 + 1}] $y1]
                       + [box_covered_by_all $pin_boxes $xs $ys $x0 [expr {$y0 - 1}] $x1 $y0]
                       + [box_covered_by_all $pin_boxes $xs $ys $x0 $y1 $x1 [expr {$y1 + 1}]]}]
        if {$sides >= 3 && ![boxes_overlap $box $other_boxes] && $box ni $notches} {
          lappend notches $box
        }
      }
    }
  }
  return $notches
}

# Blockage for a notch, the clearance inside it. It must stay clear of every
# pin shape of the master, or the router would lose pin access.
proc notch_blockage {master notch} {
  global notch_clearance
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clearance [expr {round($notch_clearance * $dbu)}]
  lassign $notch x0 y0 x1 y1
  set box [list [expr {$x0 + $clearance}] [expr {$y0 + $clearance}] \
                [expr {$x1 - $clearance}] [expr {$y1 - $clearance}]]
  check_notch_blockage $master $box
  return $box
}

proc check_notch_blockage {master box} {
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    error "pin notches: [$master getName] notch is too small for a blockage [format_um $box] um"
  }
  foreach mterm [$master getMTerms] {
    foreach pin_box [metal1_boxes $mterm] {
      lassign $pin_box px0 py0 px1 py1
      if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
        error "pin notches: [$master getName] blockage [format_um $box] um touches pin [$mterm getName]\
          shape [format_um $pin_box] um"
      }
    }
  }
}

# A box in a cell's own coordinates, placed with the instance
proc instance_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { set placed [list $x0 $y0 $x1 $y1] }
    MX   { set placed [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
    MY   { set placed [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
    R180 { set placed [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
    default { error "pin notches: [$inst getName] has orientation [$inst getOrient]" }
  }
  set origin [$inst getBBox]
  lassign $placed px0 py0 px1 py1
  return [list [expr {[$origin xMin] + $px0}] [expr {[$origin yMin] + $py0}] \
               [expr {[$origin xMin] + $px1}] [expr {[$origin yMin] + $py1}]]
}

proc block_pin_notches {block} {
  global notch_blocked_masters
  set metal1 [[ord::get_db_tech] findLayer Metal1]

  # blockages by master, in the cell's own coordinates
  set boxes [dict create]
  foreach name $notch_blocked_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    set notches [pin_notches $master]
    if {[llength $notches] == 0} {
      error "pin notches: no notch found in the output pin of $name"
    }
    dict set boxes $name [lmap notch $notches {notch_blockage $master $notch}]
    puts "pin notches: $name blockage [lmap box [dict get $boxes $name] {format_um $box}] um"
  }

  set blockages {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $boxes $name]} continue
    foreach box [dict get $boxes $name] {
      lassign [instance_box $inst $box] x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 $y1]
    }
  }
  puts "pin notches: [llength $blockages] Metal1 blockages"
  return $blockages
}

proc format_um {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return "{[join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]]}"
}

proc unblock_pin_notches {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Via1 cuts of each instance's output net that stand in a notch of its
# output pin, by master, for the blocked and the counted masters
proc report_notch_vias {report} {
  global notch_blocked_masters notch_counted_masters
  set block [ord::get_db_block]
  set notches [dict create]
  set counts [dict create]
  set instances [dict create]
  foreach name [concat $notch_blocked_masters $notch_counted_masters] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    dict set notches $name [pin_notches $master]
    dict set counts $name 0
    dict set instances $name 0
  }

  set decoder [odb::dbWireDecoder]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $notches $name]} continue
    dict incr instances $name
    set net [[$inst findITerm [[output_mterm [$inst getMaster]] getName]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set placed [lmap notch [dict get $notches $name] {instance_box $inst $notch}]
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} continue
      lassign [$decoder getPoint] x y
      foreach box $placed {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          dict incr counts $name
          break
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  set file [open $report w]
  puts $file [format "%-16s %9s %13s  %s" master instances "notch vias" "notches (um, cell)"]
  dict for {name count} $counts {
    set line [format "%-16s %9d %13d  %s" $name [dict get $instances $name] $count \
      [join [lmap notch [dict get $notches $name] {format_um $notch}]]]
    puts $file $line
    puts "notch vias: $line"
  }
  close $file
}

# Detailed routing of the whole block with the notches blocked
proc route_detailed {drc_report} {
  global signal_layers top_signal_layer
  set blockages [block_pin_notches [ord::get_db_block]]
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
  unblock_pin_notches $blockages
}

# detailed routing and fill
# Decap cells break the Metal1 spacing rule next to some cells, so the rows
# are filled with plain fill cells alone, before detailed routing.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# final GDS, merged from the kit's own layouts
set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set gds_map  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set cell_gds $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters {string cat $pdk_ref/sg13g2_sram/gds/$master.gds}]

# Room for the functional ECO: rows under the channel store's write-data
# pins, outside the halo, across the span of those pins. Gives the box in um
# as {x0 y0 x1 y1}.
proc eco_room_box {block} {
  global channel_master macro_halo eco_room_rows row_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set store {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
      lappend store $inst
    }
  }
  if {[llength $store] != 1} {
    error "eco room: found [llength $store] channel stores, not 1"
  }
  set macro [$store getBBox]
  set x0 Inf
  set x1 -Inf
  set pin_y {}
  foreach iterm [$store getITerms] {
    if {![string match {A_DIN*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    lappend pin_y [$box yMin]
  }
  if {[llength $pin_y] != 64} {
    error "eco room: found [llength $pin_y] write-data pins on the channel store, not 64"
  }
  set core_y0 [[$block getCoreArea] yMin]
  set row [expr {round($row_y * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set depth [expr {$eco_room_rows * $row}]
  if {[tcl::mathfunc::min {*}$pin_y] <= [$macro yMin] + $row} {
    # pins on the south edge: rows below the halo
    set top [expr {[$macro yMin] - $halo}]
    set top [expr {$core_y0 + (($top - $core_y0) / $row) * $row}]
    set bottom [expr {$top - $depth}]
  } else {
    # pins on the north edge: rows above the halo
    set bottom [expr {[$macro yMax] + $halo}]
    set bottom [expr {$core_y0 + (($bottom - $core_y0 + $row - 1) / $row) * $row}]
    set top [expr {$bottom + $depth}]
  }
  return [list [expr {$x0 / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Takes away the ECO room's placement blockage, so that fill may go there.
proc open_eco_room {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set want [lmap v [eco_room_box $block] {expr {round($v * $dbu)}}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $want} {
      odb::dbBlockage_destroy $blockage
      incr found
    }
  }
  if {$found != 1} {
    error "eco room: found $found placement blockages on the ECO room, not 1"
  }
}
