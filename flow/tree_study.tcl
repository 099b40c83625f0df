# One clock tree on the placed database, for comparing tree settings. The
# settings under study come from the environment, the rest from the flow.
# No repair follows. The database goes to $build/tree_study/TREE_NAME.odb.

source flow/settings.tcl
source tools/layout_hooks.tcl

set name     $::env(TREE_NAME)
set buffers  [expr {[info exists ::env(TREE_BUFFERS)] ? $::env(TREE_BUFFERS) : $cts_buffers}]
set cluster  [expr {[info exists ::env(TREE_CLUSTER)] ? $::env(TREE_CLUSTER) : $cts_cluster_size}]
set slew     [expr {[info exists ::env(TREE_SLEW)] ? $::env(TREE_SLEW) : $cts_max_slew}]
set leaf     [expr {[info exists ::env(TREE_LEAF)] ? [list -sink_clustering_buffer $::env(TREE_LEAF)] : {}}]
set diameter [expr {[info exists ::env(TREE_DIAMETER)] ? [list -sink_clustering_max_diameter $::env(TREE_DIAMETER)] : {}}]

read_corner_views
read_db $build/place/$design.odb
read_mode_constraints
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# SRAM clock pins off the port net, as in the clock-tree stage
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set term [$inst findITerm A_CLK]
  $term disconnect
  lappend sram_clocks $term
}

build_clock_tree $cts_max_skew $slew -root_buf $cts_root_buffer -buf_list $buffers \
  -sink_clustering_size $cluster -apply_ndr $cts_ndr {*}$leaf {*}$diameter

# SRAM branch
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
detailed_placement
build_clock_tree $sram_branch_skew $sram_branch_slew -clk_nets $sram_branch_net -root_buf $cts_root_buffer \
  -buf_list $buffers -apply_ndr $cts_ndr

# slack before repair
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
file mkdir $build/tree_study
report_stage_slacks $build/tree_study/$name.timing.rpt
write_db $build/tree_study/$name.odb
