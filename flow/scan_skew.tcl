# Clock skew of every scan hop on the final layout at one corner

source flow/settings.tcl
source flow/scan.tcl

set corner $::env(SKEW_CORNER)
set library(slow) {stdcell_slow_1p08V_125C slow_1p08V_125C}
set library(fast) {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign $library($corner) cell_view macro_view

# views of one corner, shift mode
define_corners $corner
read_physical_views
read_liberty $kit/lib/sg13g2_$cell_view.lib
foreach master $macro_masters {
  read_liberty $kit/lib/${master}_$macro_view.lib
}
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
read_spef $build/final/${design}_$corner.spef

set block [ord::get_db_block]

# Clock tree cells from a clock net up to the port, nearest first
proc tree_cells {net} {
  global clock_gate_master
  upvar #0 tree_cells_of known
  set key [$net getName]
  if {[info exists known($key)]} {
    return $known($key)
  }
  set cells {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getBTerms]] == 0} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      set input [$inst findITerm CLK]
    } else {
      set input [lindex [lmap term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set term
      }] 0]
    }
    set cells [list [$inst getName]]
    if {$input ne "" && [$input getNet] ne "NULL"} {
      lappend cells {*}[tree_cells [$input getNet]]
    }
  }
  set known($key) $cells
  return $cells
}

# arrivals and branch of every scan flop
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [$inst findITerm CLK]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  dict set flops [$inst getName] [dict create \
    early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise] \
    leaf [[$clock getNet] getName] gate [clock_gate_of $clock] tree [tree_cells [$clock getNet]]]
}

# mean late arrival of each gate group
set sums [dict create]
dict for {name flop} $flops {
  dict lappend sums [dict get $flop gate] [dict get $flop late]
}
set group_mean [dict create]
dict for {gate times} $sums {
  dict set group_mean $gate [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The flop or scan input that feeds an SCD pin, and the hold cells on the way
proc scan_launch {inst} {
  global scan_masters
  set net [[$inst findITerm SCD] getNet]
  set hold_cells 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $hold_cells]
    }
    set source [$driver getInst]
    if {[[$source getMaster] getName] in $scan_masters} {
      return [list [$source getName] $hold_cells]
    }
    if {[string match hold* [$source getName]]} {
      incr hold_cells
    }
    set inputs [lmap term [$source getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }]
    if {[llength $inputs] != 1} {
      error "scan skew: [$source getName] on the scan link of [$inst getName] has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Late minus early arrival at a cell's output, which the timer credits back
# on the common part of two clock paths
proc common_credit {cell} {
  upvar #0 credit_of known
  if {![info exists known($cell)]} {
    set pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set known($cell) [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  return $known($cell)
}

# every hop: kind, skew, hold cells and hold slack at the SCD pin
set hops {}
dict for {name flop} $flops {
  lassign [scan_launch [$block findInst $name]] launch hold_cells
  if {$launch eq ""} continue
  set source [dict get $flops $launch]
  set capture_tree [dict create]
  foreach cell [dict get $flop tree] {
    dict set capture_tree $cell 1
  }
  set credit 0.0
  foreach cell [dict get $source tree] {
    if {[dict exists $capture_tree $cell]} {
      set credit [common_credit $cell]
      break
    }
  }
  set skew [expr {[dict get $flop late] - [dict get $source early] - $credit}]
  if {[dict get $flop leaf] eq [dict get $source leaf]} {
    set kind leaf
  } elseif {[dict get $flop gate] eq [dict get $source gate]} {
    set kind gate
  } elseif {[dict get $group_mean [dict get $flop gate]] > [dict get $group_mean [dict get $source gate]]} {
    set kind later
  } else {
    set kind earlier
  }
  set scd [get_pins -of_objects [get_cells $name] -filter "name == SCD"]
  lappend hops [list $kind $skew $hold_cells [get_property $scd slack_min] $launch $name]
}

# summary by kind of hop
set report [open $build/final/scan_skew_$corner.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "scan hop skew at the $corner corner, shift mode, ns"
say [format "%-10s %6s %9s %9s %11s %10s %11s" kind hops "skew max" "mean" "hold cells" "on hops" "worst slack"]
set titles {leaf "one leaf" gate "one gate" earlier "earlier" later "later"}
foreach {kind title} $titles {
  set members [lsearch -all -inline -index 0 $hops $kind]
  if {[llength $members] == 0} continue
  set skews [lmap hop $members {lindex $hop 1}]
  set cells [::tcl::mathop::+ {*}[lmap hop $members {lindex $hop 2}]]
  set celled [lsearch -all -inline -not -index 2 $members 0]
  say [format "%-10s %6d %9.3f %9.3f %11d %10d %11.3f" $title [llength $members] \
    [tcl::mathfunc::max {*}$skews] [expr {[::tcl::mathop::+ {*}$skews] / [llength $skews]}] $cells [llength $celled] \
    [tcl::mathfunc::min {*}[lmap hop $members {lindex $hop 3}]]]
}

# largest skews
say "largest skews: kind, skew, hold cells, slack, launch and capture"
foreach hop [lrange [lsort -real -decreasing -index 1 $hops] 0 9] {
  lassign $hop kind skew cells slack launch capture
  say [format "  %-8s %7.3f %3d %7.3f  %s -> %s" $kind $skew $cells $slack $launch $capture]
}
close $report
