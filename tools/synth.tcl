# Synthesis of gardant_rx at the slow corner

set top      $::env(DESIGN)
set out      $::env(SYNTH_DIR)
set kit      $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $kit/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
flow_source $kit/setRC.tcl

# Cells kept for layout or unfit for a scan design: delay cells stay free for
# hold repair, latches and three-state drivers are never wanted, and the gate
# without a test enable would leave its registers stopped in shift.
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# Registers keep the names of the text so that equivalence and sign-off pair
# them, and never store their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates for rarely loaded banks
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# one tie cell per constant, shared by place in layout
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
