set ::clock_tree_built 1
source flow/setup.tcl
source flow/ports.tcl
set_propagated_clock [all_clocks]
set rules $extraction_rules
estimates_from_rules $rules

set reports $build/reports
file mkdir $reports

# timing on extracted wires before the repair, with the port budgets read again on the extracted tree as
# sign-off reads them: read before any wires, at_mean_arrival picked a reference register on layout_4 that
# the tree clocks 8 ps later than sign-off's at SS, 6 ps at FF
remove_fillers
time_extracted $build/7_eco_before.spef
set before [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# setup and hold repair of what is left, each round routed and extracted again; it aims 2 ps over the
# margins, since its rounds price most nets roughly and the check below picks the reference register afresh;
# the leakage stage spends setup down to the same margin, and sign-off read the worst path 4 ps below this
# view after a 10 ps margin, so setup keeps 20 ps
set setup_margin 20
set hold_margin 20
set headroom 2
repair_extracted [expr {$setup_margin + $headroom}] [expr {$hold_margin + $headroom}] $rules M7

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

# figures on extracted wires after the repair, with the port budgets read as the final stage reads them
time_extracted $build/7_eco.spef
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_left [expr {$setup_wns - $setup_margin}]
set hold_left [expr {$hold_wns - $hold_margin}]
set closed [expr {$setup_left >= 0 && $hold_left >= 0}]
set figures [open $reports/eco_figures.txt w]
puts $figures "before setup_wns_ps [lindex $before 0] setup_tns_ps [lindex $before 1] hold_wns_ps [lindex $before 2]"
puts $figures "after setup_wns_ps $setup_wns setup_tns_ps [sta::total_negative_slack -max] hold_wns_ps $hold_wns"
puts $figures "margins setup_margin_ps $setup_margin hold_margin_ps $hold_margin"
puts $figures [format "closed %s setup_over_margin_ps %.2f hold_over_margin_ps %.2f" [expr {$closed ? "yes" : "no"}] $setup_left $hold_left]
puts $figures "router_markers $markers"
close $figures
report_worst_slack -max
report_worst_slack -min
report_tns

# the stage fails, and its database is deleted, where the repair left setup or hold under its margin
if {!$closed} {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/eco_open_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/eco_open_hold.rpt
  error [format "eco: setup %.2f ps against a margin of %s, hold %.2f ps against %s; see eco_open_setup.rpt and eco_open_hold.rpt" \
    $setup_wns $setup_margin $hold_wns $hold_margin]
}
