# the final layout's setup and hold at each grade on sign-off's extraction, with the constraints read before
# the parasitics, as sign-off reads them
set ::clock_tree_built 1
source flow/setup.tcl

set reports $build/reports
file mkdir $reports
set closing_period $::env(CLK_PERIOD)
# the functional mode's constraints, as sign-off's func mode times them: the flow's own set leaves scan_en
# free, and on layout_10 its path to the fabric's scan enables through the clk to hclk crossing was the
# worst at 1.0 GHz, a path that sign-off times only in the shift mode at 10 ns
set sdc_file constraints/pdec_func.sdc
set figures [open $reports/final_grades.txt w]
foreach period {1000 909} {
  set ::env(CLK_PERIOD) $period
  read_sdc $sdc_file
  read_spef $build/final_rcx.spef
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/final_setup_${period}_rcx.rpt
  puts $figures "setup_wns_${period}_ps [sta::worst_slack -max -corner slow]"
  puts $figures "hold_wns_${period}_ps [sta::worst_slack -min -corner fast]"
}
close $figures
set ::env(CLK_PERIOD) $closing_period
