set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# final database, DEF and netlist, written before extraction drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER*} $build/final.v

# placement, wiring and router checks
check_placement -verbose
set faults [wiring_faults]
set markers [route_markers $reports/final_drc.rpt]

# parasitics, read back for both corners
time_extracted $build/final.spef

# the constraints as they stand with the port budgets on the extracted tree
write_sdc $build/final.sdc

# every endpoint timed and every register clocked
check_setup -verbose > $reports/final_check_setup.rpt

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# paths from any input straight to an output, which the port budgets would have to share; there must be none
set through_paths [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -group_path_count 100 -endpoint_path_count 1]
report_checks -from [all_inputs] -to [all_outputs] -unconstrained -group_path_count 100 -endpoint_path_count 1 > $reports/final_in_to_out.rpt
report_clock_skew -corner slow > $reports/final_skew.rpt
report_clock_skew -hold -corner fast >> $reports/final_skew.rpt
report_clock_latency -corner slow > $reports/final_latency.rpt
report_clock_latency -corner fast >> $reports/final_latency.rpt

# hold into the macro pins, which ask 50 ps at every corner
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "direction == input"]
set macro_hold {}
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $macro_inputs -format full_clock_expanded > $reports/final_macro_hold_$corner.rpt
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $macro_inputs] 0]
  lappend macro_hold [get_property $path slack]
}

# static drop on each rail at the slow corner, fed at the bump points of the power grid stage
# the timer's default switching activity stands in for the workload, so the figures are estimates
set channel [open $build/feed_points.toml]
set feeds [read $channel]
close $channel
set supply 0.63
set drops {}
foreach {net volts} [list VDD $supply VSS 0.0] {
  regexp "sources.$net = (\[^\n\]*)" $feeds -> points
  set sources [open $build/sources_$net.csv w]
  foreach {-> x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
    puts $sources "$x, $y, 1.6, $volts"
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $build/sources_$net.csv -voltage_file $reports/final_ir_$net.csv
  set channel [open $reports/final_ir_$net.csv]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $channel
  lappend drops $net [format %.2f [expr {100.0 * $worst / $supply}]]
}

# cell count and area without fillers, taps and spare cells, and the utilization of the core with taps and macros
set cells 0
set area 0.0
set spares 0
set spare_area 0.0
set used 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used [expr {$used + $size}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * [$core dy] / double($dbu * $dbu))}]

# figures
set figures [open $reports/final_figures.txt w]
puts $figures "setup_wns_ps [sta::worst_slack -max -corner slow]"
puts $figures "setup_tns_ps [sta::total_negative_slack -max -corner slow]"
puts $figures "hold_wns_ps [sta::worst_slack -min -corner fast]"
puts $figures "hold_wns_slow_ps [sta::worst_slack -min -corner slow]"
puts $figures "macro_hold_wns_slow_ps [lindex $macro_hold 0]"
puts $figures "macro_hold_wns_fast_ps [lindex $macro_hold 1]"
foreach {net drop} $drops { puts $figures "ir_drop_${net}_pct $drop" }
puts $figures "cells $cells"
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures "spare_cells $spares"
puts $figures [format "spare_area_um2 %.1f" $spare_area]
puts $figures [format "utilization_pct %.1f" $utilization]
puts $figures "router_markers $markers"
puts $figures "wiring_faults $faults"
puts $figures "input_to_output_paths [llength $through_paths]"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts $figures "electrical_violations $electrical"
close $figures
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# sign-off holds the same slew, capacitance and fanout limits
if {$electrical} {
  error "final: $electrical pins over the slew, capacitance or fanout limits; see final_electrical.rpt"
}

# the 1.0 GHz grade on the same parasitics: the constraints read again at its period, after the parasitics,
# since a load set after them is timed wrongly until they are read again
set closing_period $::env(CLK_PERIOD)
set ::env(CLK_PERIOD) 1000
read_spef $build/final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/final_setup_1000.rpt
set figures [open $reports/final_figures.txt a]
puts $figures "setup_wns_1000_ps [sta::worst_slack -max -corner slow]"
close $figures
set ::env(CLK_PERIOD) $closing_period
