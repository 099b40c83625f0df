# Layout steps that need laypnr's own commands or options. The stage scripts
# in flow/ call these procs, so another layout tool needs only this file
# rewritten.

# Clock tree: laypnr spends skew on timing unless -max_skew bounds it, and
# aims its leaves at a slew of its own unless -max_slew gives one.
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Router markers left after fill, written to a report
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
}
