set ::clock_tree_built 1
source flow/setup.tcl
source flow/ports.tcl
set_propagated_clock [all_clocks]
estimates_from_rules $platform/rcx_patterns.rules

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# global route
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_report_file $reports/congestion.rpt

# repair on global routes, then route again around the moved cells
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set hold_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports BUFx4_ASAP7_75t_L
detailed_placement
check_placement -verbose
# global_route stops the flow on overflow, so detailed routing starts only from a clean global route
global_route -congestion_report_file $reports/congestion.rpt

# timing on the final global routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 > $reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/global_route_hold.rpt
set figures [open $reports/global_route_figures.txt w]
puts $figures "setup_wns_ps [sta::worst_slack -max]"
puts $figures "setup_tns_ps [sta::total_negative_slack -max]"
puts $figures "hold_wns_ps [sta::worst_slack -min]"
close $figures
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/6_global_route.odb

# detailed route
detailed_route -top_routing_layer M7 -output_drc $reports/route_drc.rpt

# fillers of each threshold voltage, with their rails joined to the grid
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/6_route.odb
write_def $build/6_route.def
