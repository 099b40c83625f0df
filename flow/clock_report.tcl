# Core-clock insertion delay at every sink, and the spread at the port registers

source flow/settings.tcl

set corner    $::env(CLOCK_CORNER)
set def_file  $build/final/$design.def
set spef_file $build/final/${design}_$corner.spef
if {[info exists ::env(CLOCK_LIMIT)]} {
  set clock_limit $::env(CLOCK_LIMIT)
}
set library(slow) {stdcell_slow_1p08V_125C slow_1p08V_125C}
set library(fast) {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign $library($corner) cell_view macro_view

# views of one corner
read_physical_views
read_liberty $kit/lib/sg13g2_$cell_view.lib
foreach master $macro_masters {
  read_liberty $kit/lib/${master}_$macro_view.lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $spef_file

set report [open $build/final/clock_$corner.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
set faults 0
proc fault {text} {
  global faults
  say "FAIL $text"
  incr faults
}

# sinks: registers and SRAM clock pins
set latency {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set latency [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set sram_pins {}
foreach pin [sram_clock_pins] {
  set name [get_full_name $pin]
  lappend sram_pins $name
  dict set latency $name [get_property $pin arrival_max_rise]
}
if {[llength $sram_pins] != 10} {
  fault "found [llength $sram_pins] SRAM clock pins, not 10"
}

set worst ""
set worst_time -1.0
set least_time 1e9
set flop_sum 0.0
set flop_count 0
dict for {name time} $latency {
  if {![string is double -strict $time]} {
    fault "no clock arrival at $name"
    continue
  }
  if {$time > $worst_time} {
    set worst $name
    set worst_time $time
  }
  set least_time [expr {min($least_time, $time)}]
  if {$name ni $sram_pins} {
    set flop_sum [expr {$flop_sum + $time}]
    incr flop_count
  }
}
if {$flop_count == 0} {
  fault "no register on clk_core"
  set flop_count 1
}
set mean [expr {$flop_sum / $flop_count}]

say "clk_core insertion delay at the $corner corner, limit $clock_limit ns"
say [format "sinks %d, earliest %.3f ns, mean of the registers %.3f ns, latest %.3f ns at %s" \
  [dict size $latency] $least_time $mean $worst_time $worst]
# SRAM clock lead over the registers that drive and take each SRAM's pins
lassign [dict get $sram_clock_lead $corner] lead_low lead_high
say [format "SRAM clock lead at the %s corner, band %.2f to %.2f ns" $corner $lead_low $lead_high]
set registers [dict create]
foreach cell [all_registers -clock clk_core -cells] {
  dict set registers [get_full_name $cell] 1
}
# Registers reached from PINS through logic, against the direction of the
# data (drivers) or with it (loads)
proc register_cone {pins far near} {
  global registers
  set found [dict create]
  set seen [dict create]
  set todo $pins
  while {[llength $todo]} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $far"] {
      set cell [get_cells -of_objects $other]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} continue
      dict set seen $cell_name 1
      if {[dict exists $registers $cell_name]} {
        dict set found $cell_name $cell
        continue
      }
      lappend todo {*}[get_pins -quiet -of_objects $cell -filter "direction == $near"]
    }
  }
  dict values $found
}

# A hold check at a macro input sees the early clock of the launching
# register and the late clock of the macro, and the two paths share nothing
# past the port, so the low edge is held against that pair. The high edge
# takes the reverse pair.
proc clock_arrival {pin delay} {
  set time [get_property $pin arrival_${delay}_rise]
  if {![string is double -strict $time]} {
    fault "no $delay clock arrival at [get_full_name $pin]"
    return ""
  }
  return $time
}

foreach clock_pin [sram_clock_pins] {
  set name [get_full_name $clock_pin]
  set macro [get_cells -of_objects $clock_pin]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {/(A_CLK|A_BIST_.*|A_DLY)$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set related [concat [register_cone $inputs output input] [register_cone $outputs input output]]
  if {[llength $related] == 0} {
    fault "no register found at the pins of [get_full_name $macro]"
    continue
  }
  set macro_early [clock_arrival $clock_pin min]
  set macro_late [clock_arrival $clock_pin max]
  if {$macro_early eq "" || $macro_late eq ""} continue
  set early {}
  set late {}
  foreach cell $related {
    set register_clock [lindex [get_pins -of_objects $cell -filter "direction == input && is_register_clock"] 0]
    set time [clock_arrival $register_clock min]
    if {$time ne ""} {
      lappend early $time
    }
    set time [clock_arrival $register_clock max]
    if {$time ne ""} {
      lappend late $time
    }
  }
  if {[llength $early] == 0 || [llength $late] == 0} continue
  set lead_min [expr {[tcl::mathfunc::min {*}$early] - $macro_late}]
  set lead_max [expr {[tcl::mathfunc::max {*}$late] - $macro_early}]
  set line [format "  %-52s %.3f to %.3f ns, %4d registers %.3f to %.3f ns, lead %.3f to %.3f ns" \
    $name $macro_early $macro_late [llength $related] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] $lead_min $lead_max]
  if {$lead_min < $lead_low || $lead_max > $lead_high} {
    fault "outside the band: $line"
  } else {
    say $line
  }
}

set late_sinks 0
dict for {name time} $latency {
  if {[string is double -strict $time] && $time > $clock_limit} {
    if {$late_sinks < 10} {
      fault [format "%s at %.3f ns" $name $time]
    }
    incr late_sinks
  }
}
if {$late_sinks >= 10} {
  fault "$late_sinks sinks over $clock_limit ns in all"
}

# clock-pin slew at every sink of both clocks, for information
foreach clock {clk_core pclk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "clk_core"} {
    set pins [concat $pins [sram_clock_pins]]
  }
  set worst_slew -1.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fault "no clock slew at [get_full_name $pin]"
    } elseif {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  say [format "%s clock-pin slew, %d pins, largest %.3f ns at %s" $clock [llength $pins] $worst_slew $worst_pin]
}

# port registers on clk_core, for information only
set port_flops {}
set inputs [find_timing_paths -from [get_ports {smp_* soft_ready}] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $inputs {
  set pin [get_property $path_end endpoint_clock_pin]
  if {$pin ne "" && [dict exists $latency [get_full_name $pin]]} {
    dict set port_flops [get_full_name $pin] 1
  }
}
set outputs [find_timing_paths -to [get_ports {soft_valid soft_data[*]}] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $outputs {
  set pin [get_property $path_end startpoint]
  if {[dict exists $latency [get_full_name $pin]]} {
    dict set port_flops [get_full_name $pin] 1
  }
}
set early 1e9
set late -1.0
set away 0.0
foreach name [dict keys $port_flops] {
  set time [dict get $latency $name]
  set early [expr {min($early, $time)}]
  set late [expr {max($late, $time)}]
  set away [expr {max($away, abs($time - $mean))}]
}
if {[dict size $port_flops]} {
  say [format "port registers %d, %.3f to %.3f ns, skew %.3f ns, furthest from the mean %.3f ns" \
    [dict size $port_flops] $early $late [expr {$late - $early}] $away]
} else {
  fault "no port register found on clk_core"
}

close $report
if {$faults} {
  puts "clock report: $faults faults"
  exit 1
}
puts "clock report: pass"
