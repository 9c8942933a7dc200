# the placer keeps the netlist's logic and inverters, so the placed netlist stays provable against the RTL
set_opt_config -keep_logic 1

# clock tree with a bound on skew, which the tree builder otherwise spends on timing
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# repair on extracted wires, each round routed and extracted again
proc repair_extracted {setup_margin hold_margin rules top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer $top_layer]
}

# markers that extraction or an edit left on a routed design are mended; returns those that remain
proc mend_route {} {
  return [finish_route]
}

# the router's checker on the design as it stands, written to a report; returns the marker count
proc route_markers {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
  return $count
}

# opens, dead ends and loops of the routed metal; returns their count
proc wiring_faults {} {
  return [check_wiring]
}

# wire estimates that follow the extraction rules
proc estimates_from_rules {rules} {
  set_extraction_rules_file $rules
}
