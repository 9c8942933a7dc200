source flow/setup.tcl
source flow/ports.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set max_skew 20
build_clock_tree $max_skew -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none
report_cts -out_file $reports/cts.rpt

# a clock of a few registers can be left with no tree, which sign-off fails at its port
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} { incr registers }
    }
    if {$registers} {
      set name [get_name $clock]
      insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${name}_root_buf -net_name ${name}_root_net
      puts "clock: $name drove $registers registers directly and was given a buffer"
    }
  }
}
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

# setup, then hold with margin at both corners
set hold_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports BUFx4_ASAP7_75t_L
detailed_placement
global_connect
check_placement -verbose

# reports, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.rpt
set figures [open $reports/cts_figures.txt w]
puts $figures "setup_wns_ps [sta::worst_slack -max]"
puts $figures "setup_tns_ps [sta::total_negative_slack -max]"
puts $figures "hold_wns_ps [sta::worst_slack -min]"
close $figures
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_cts.odb
