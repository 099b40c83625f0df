# Idle and full-load standard-cell power of the final layout at the typical corner

source flow/settings.tcl

set netlist    $::env(POWER_NETLIST)
set spef_file  $::env(POWER_SPEF)
set scope      $::env(POWER_SCOPE)
set limit_pct  [expr {[info exists ::env(IDLE_LIMIT_PCT)] ? $::env(IDLE_LIMIT_PCT) : 15.0}]
set least_annotated_pct 90.0
set windows [list idle $::env(IDLE_ACTIVITY) load $::env(LOAD_ACTIVITY)]

# typical views
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $kit/lib/${master}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design $design

# constraints and extracted wires
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $spef_file

set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet * -filter "ref_name == $master"]
}
set failed 0
if {[llength $macros] != 10} {
  puts "FAIL found [llength $macros] SRAM macros, not 10"
  set failed 1
}

dict for {window activity_file} $windows {
  read_saif -scope $scope $activity_file

  # The annotation report goes to the timer's own report stream, which
  # with_output_to_variable does not catch, so it is redirected to a string.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated]
      || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL $window: no pin took its activity from $activity_file"
    exit 1
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "%s: %d of %d pins annotated (%.1f%%)" $window $annotated \
    [expr {$annotated + $unannotated}] $annotated_pct]
  if {$annotated_pct < $least_annotated_pct} {
    puts [format "FAIL %s: %.1f%% of pins annotated, at least %.0f%% needed" $window \
      $annotated_pct $least_annotated_pct]
    set failed 1
  }

  # The design total less the ten SRAMs, in mW
  set total_w [lindex [sta::design_power [sta::cmd_scene]] 3]
  set macro_w 0.0
  foreach macro $macros {
    set macro_w [expr {$macro_w + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
  }
  dict set cell_mw $window [expr {($total_w - $macro_w) * 1e3}]
  puts [format "%s: total %.3f mW, SRAMs %.3f mW, standard cells %.3f mW" $window \
    [expr {$total_w * 1e3}] [expr {$macro_w * 1e3}] [dict get $cell_mw $window]]
  report_power
}

set idle_mw [dict get $cell_mw idle]
set load_mw [dict get $cell_mw load]
if {$load_mw <= 0.0} {
  puts "FAIL full-load standard-cell power is $load_mw mW"
  exit 1
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
puts [format "IDLE_POWER idle_mw %.3f load_mw %.3f ratio_pct %.2f limit_pct %.2f" \
  $idle_mw $load_mw $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
  puts [format "FAIL idle standard-cell power is %.2f%% of full load, at most %.2f%% allowed" \
    $ratio_pct $limit_pct]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "idle power check passed"
