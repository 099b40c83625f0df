# Clock-network power of a database at the typical corner, on placement
# estimates with every clock running and data at an activity of 0.1. It
# ranks trees against each other; sign-off's workload figure is lower.

source flow/settings.tcl

read_physical_views
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $kit/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(CLOCK_POWER_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1

# clock buffers, the delay ahead of the register tree, the SRAM branch root
# and the clock gates
set total 0.0
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[string match clkbuf* $name] || [string match register_tree_delay* $name] || $name eq $sram_branch_root
      || [string match sg13g2_slgcp* [get_property $inst ref_name]]} {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    incr count
  }
}
if {$count == 0} {
  error "clock power: no clock cell in $::env(CLOCK_POWER_DB)"
}
puts [format "clock power: %d cells, %.2f mW" $count [expr {$total * 1e3}]]
