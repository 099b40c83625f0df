# Power grid: Metal1 rails, TopMetal1 straps as block pins, Metal5 over the SRAMs

source flow/settings.tcl

read_views
read_db $build/floorplan/$design.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grids
# Pairs are spread evenly from one edge margin to the other, so that a pair
# lies near the pin edge in R0 and MX alike.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pair [expr {2 * $macro_width + $macro_spacing}]
foreach master $macro_masters {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set span [expr {$height - 2 * $macro_edge - $pair}]
  set gaps [expr {max(1, int(ceil($span / $macro_pitch)))}]
  set pitch [expr {floor(100 * $span / $gaps) / 100.0}]
  define_pdn_grid -macro -name grid_$master -cells $master -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid grid_$master -layer $macro_layer -width $macro_width -spacing $macro_spacing \
    -pitch $pitch -offset $macro_edge
  add_pdn_connect -grid grid_$master -layers [list Metal4 $macro_layer]
  add_pdn_connect -grid grid_$master -layers [list $macro_layer $strap_layer]
}

pdngen

# every supply shape joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
