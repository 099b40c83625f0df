# Final database, DEF and netlist, then timing on extracted wires

source flow/settings.tcl

read_corner_views
read_db $build/repair/$design.odb
set ::clock_tree_built 1
read_mode_constraints

set final $build/final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v

# views for the GDS merge
set manifest [open $final/gds_inputs.txt w]
puts $manifest "map $gds_map"
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $macro_masters {string cat $kit/lef/$master.lef}]] {
  puts $manifest "lef $lef"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
  puts $manifest "gds $gds"
}
close $manifest

# Extraction drops the router's patches from the database, so it comes
# after the writes. Each corner reads the extracted wires at its own
# capacitance, as sign-off does.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/$design.spef
read_corner_spef $final/$design.spef

report_stage_slacks $final/timing.rpt
check_shift_mode
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $final/setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack > $final/hold_paths.rpt
report_clock_latency -clock clk_core > $final/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt
report_design_area > $final/area.rpt
report_cell_usage > $final/cells.rpt

# margins by path group
source flow/path_groups.tcl
