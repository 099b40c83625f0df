# Clock tree, then setup and hold repair against the tree

source flow/settings.tcl
source tools/layout_hooks.tcl

read_corner_views
read_db $build/place/$design.odb
read_mode_constraints

set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# SRAM clock pins off the register tree
# The builder balances every sink of a net against the rest, so the ten
# SRAM clock pins are taken off the port net before the tree is built and
# get a branch of their own afterwards.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set term [$inst findITerm A_CLK]
  if {[$term getNet] ne $port_net} {
    error "cts: [$inst getName]/A_CLK is not on the clk_core port net"
  }
  $term disconnect
  lappend sram_clocks $term
}
if {[llength $sram_clocks] != 10} {
  error "cts: found [llength $sram_clocks] SRAM clock pins, not 10"
}

# register tree
build_clock_tree $cts_max_skew $cts_max_slew -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr

# Buffers between the clock port and the register tree set how far the SRAM
# branch leads the registers, so they are kept through every repair.
# The tool appends a number to each name, so a new buffer is found as the
# one load of the port net.
set index 0
foreach cell $register_tree_delay {
  insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex [get_lib_cells */$cell] 0] \
    -buffer_name register_tree_delay_$index -net_name register_tree_delay_$index
  set loads [$port_net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[$buffer getMaster] getName] ne $cell} {
    error "cts: the clock port drives [llength $loads] pins after register_tree_delay_$index went in"
  }
  $buffer setDoNotTouch 1
  incr index
}

# SRAM branch
# Its root buffer stands beside the clock pin and is fed by the port net,
# so the branch has none of the register tree's depth. The builder then
# buffers its long wires to the SRAM pin edges.
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $sram_branch_root]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
$root setLocation [expr {[$pin_box xMin] + round(20 * $dbu)}] [expr {round(($core_margin + 2 * $row_y) * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set branch_net [odb::dbNet_create $block $sram_branch_net]
$branch_net setSigType CLOCK
[$root findITerm X] connect $branch_net
foreach term $sram_clocks {
  $term connect $branch_net
}
global_connect
detailed_placement
build_clock_tree $sram_branch_skew $sram_branch_slew -clk_nets $sram_branch_net -root_buf $cts_root_buffer \
  -buf_list $cts_buffers -apply_ndr $cts_ndr
set_dont_touch [get_cells $sram_branch_root]

# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
read_mode_constraints

source flow/scan.tcl
restitch_scan_chains

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect

# reports
estimate_parasitics -placement
set reports $build/cts
report_clock_latency -clock clk_core > $reports/latency.rpt
report_clock_skew -clock clk_core >> $reports/latency.rpt
report_stage_slacks $reports/timing.rpt
check_shift_mode
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack > $reports/hold_paths.rpt
report_cell_usage > $reports/cells.rpt

write_db $build/cts/$design.odb
write_def $build/cts/$design.def
