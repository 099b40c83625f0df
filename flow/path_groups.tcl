# Margins by path group, hold cells by path group, and the SRAM read paths
# of a final layout, written to $final. Both corners read their own SPEF.
# Margins are those of the functional mode; the shift mode's stand in the
# stage's timing report.

set groups {
  reg2reg    "register to register"
  sram_read  "SRAM read"
  sram_write "SRAM write"
  in2reg     "input to register"
  reg2out    "register to output"
  bridge     "bridge crossing"
  scan_shift "scan shift"
}
set bridge_ends   {u_reg.u_core.u_sync_*.stage* u_reg.u_apb.u_sync_*.stage*}
set bridge_starts {u_reg.u_apb.held_* u_reg.u_core.held_rdata*}

set macro_cells  [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_reads  [get_pins -of_objects $macro_cells -filter "direction == output"]
set data_inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk_core|pclk)$}]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the group of a path, by its start and end pins
proc path_group_of {path} {
  global bridge_ends bridge_starts
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  set end_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
  if {![get_property $end is_port] && [get_property $end name] in {SCD SCE}} {
    return scan_shift
  } elseif {[get_property $start is_port]} {
    return in2reg
  } elseif {[get_property $end is_port]} {
    return reg2out
  } elseif {[string match RM_IHPSG13_* [get_property [get_cells $start_cell] ref_name]]} {
    return sram_read
  } elseif {[string match RM_IHPSG13_* [get_property [get_cells $end_cell] ref_name]]} {
    return sram_write
  } elseif {[matches $end_cell $bridge_ends] || [matches $start_cell $bridge_starts]} {
    return bridge
  }
  return reg2reg
}

# worst path of each group at one corner, as {slack path}
proc group_worst {corner delay} {
  global macro_inputs macro_reads data_inputs bridge_ends bridge_starts groups
  set worst {}
  set queries [list \
    sram_read  [list -through $macro_reads] \
    sram_write [list -to $macro_inputs] \
    in2reg     [list -from [get_ports $data_inputs]] \
    reg2out    [list -to [all_outputs]] \
    bridge     [list -to [get_cells $bridge_ends]] \
    bridge     [list -from [get_cells $bridge_starts]] \
    reg2reg    [list -group_path_count 3000]]
  foreach {group query} $queries {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -endpoint_path_count 1 -sort_by_slack {*}$query] {
      set found [path_group_of $path]
      set slack [get_property $path slack]
      if {![dict exists $worst $found] || $slack < [lindex [dict get $worst $found] 0]} {
        dict set worst $found [list $slack $path]
      }
    }
  }
  return $worst
}

set report [open $final/path_groups.rpt w]
puts $report [format "%-22s %12s %12s %12s %12s   %s" group "setup slow" "setup fast" "hold fast" "hold slow" \
  "worst setup path, slow"]
set columns [list [group_worst func_slow max] [group_worst func_fast max] [group_worst func_fast min] \
  [group_worst func_slow min]]
foreach {group title} $groups {
  set line [format "%-22s" $title]
  foreach column $columns {
    if {[dict exists $column $group]} {
      append line [format " %12.3f" [lindex [dict get $column $group] 0]]
    } else {
      append line [format " %12s" none]
    }
  }
  set setup [lindex $columns 0]
  if {[dict exists $setup $group]} {
    set path [lindex [dict get $setup $group] 1]
    append line "   [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  puts $report $line
}
close $report

# hold cells, each by the group of the worst fast-corner hold path through
# it in either mode
set counts {}
foreach {group title} $groups {
  dict set counts $group 0
}
set hold_cells [get_cells -quiet hold*]
foreach cell $hold_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -scenes {func_fast shift_fast} -through $output -group_path_count 1] 0]
  if {$path eq ""} {
    dict incr counts unconstrained
    continue
  }
  dict incr counts [path_group_of $path]
}
set report [open $final/hold_cells.rpt w]
puts $report "hold cells [llength $hold_cells]"
dict for {group count} $counts {
  puts $report [format "%-14s %6d" $group $count]
}
close $report

# hold-cell budgets
# A stage over budget removes its database, so that make runs it again.
if {[info exists ::env(HOLD_CELL_BUDGET)]} {
  set hold_cell_budget $::env(HOLD_CELL_BUDGET)
}
set over {}
dict for {group budget} $hold_cell_budget {
  set count [dict get $counts $group]
  puts "hold cells: $group $count, budget $budget"
  if {$count > $budget} {
    lappend over "$group $count over its budget of $budget"
  }
}
if {[llength $over]} {
  file delete $final/$design.odb
  error "hold cells: [join $over {, }]"
}

# SRAM reads: worst path at each corner, and cells hung on the data outputs
report_checks -path_delay max -scenes func_slow -through $macro_reads -group_path_count 1 \
  -fields {slew cap fanout} > $final/sram_read_path.rpt
set buffers 0
set largest 0.0
foreach pin [get_pins -of_objects $macro_cells -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $load] ref_name]]} {
      incr buffers
    }
  }
  set largest [expr {max($largest, [get_property $net capacitance])}]
}
set report [open $final/sram_read_path.rpt a]
puts $report [format "\nbuffers and inverters on SRAM data outputs: %d of %d pins" $buffers [llength $macro_reads]]
puts $report [format "largest load on an SRAM data output: %.4f pF" $largest]
close $report
