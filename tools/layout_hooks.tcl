# Layout steps that need laypnr's own commands or options. The stage scripts
# in flow/ call these procs, so another layout tool needs only this file
# rewritten.

# Clock tree: laypnr spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Hold repair on extracted wires after detailed routing, with rerouting of
# the touched nets. Repair of slew and load is left out, because the SRAM
# outputs carry a capacitance limit that the kit's Liberty gives as zero.
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -skip_design -extract_args [list -ext_model_file $rules]
}

# Router markers left after fill, written to a report
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
}
