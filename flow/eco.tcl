set ::clock_tree_built 1
source flow/setup.tcl
source flow/ports.tcl
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules
estimates_from_rules $rules

set reports $build/reports
file mkdir $reports

# timing on extracted wires before the repair
remove_fillers
extract_parasitics -ext_model_file $rules
write_spef $build/7_eco_before.spef
read_spef $build/7_eco_before.spef
set before [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# setup and hold repair of what is left, each round routed and extracted again
set setup_margin 10
set hold_margin 20
repair_extracted $setup_margin $hold_margin $rules M7

# ports whose buffer the repair took out get one again, routed incrementally
global_route -start_incremental
set mended [buffer_bare_ports BUFx4_ASAP7_75t_L]
detailed_placement
global_route -end_incremental
if {$mended} {
  detailed_route -top_routing_layer M7 -output_drc $reports/eco_route_drc.rpt
}

# extraction drops the router's patches, so the route is mended before the database is written
set markers [mend_route]

# fillers back, with their rails joined to the grid
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $build/7_eco.odb

# figures on extracted wires after the repair
extract_parasitics -ext_model_file $rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
set figures [open $reports/eco_figures.txt w]
puts $figures "before setup_wns_ps [lindex $before 0] setup_tns_ps [lindex $before 1] hold_wns_ps [lindex $before 2]"
puts $figures "after setup_wns_ps [sta::worst_slack -max] setup_tns_ps [sta::total_negative_slack -max] hold_wns_ps [sta::worst_slack -min]"
puts $figures "router_markers $markers"
close $figures
report_worst_slack -max
report_worst_slack -min
report_tns
