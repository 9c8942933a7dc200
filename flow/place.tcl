source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# every endpoint timed and every register clocked
if {![check_setup -verbose]} {
  error "place: the constraints leave gaps"
}

source flow/stations.tcl

# global placement
set density 0.60
global_placement -timing_driven -density $density

# scan chains by location
source flow/scan_stitch.tcl

# buffering for slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# legal sites
detailed_placement

# slack with electrical repair only, before any timing repair
estimate_parasitics -placement
set before_repair [list [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/place_setup_before_repair.rpt
source flow/path_groups.tcl
report_path_groups $reports/place_groups_before_repair.txt

# setup repair only where the placement misses; with ideal clocks a repair of met
# paths only moves cells to faster Vt, and the clock tree stage repairs what the tree costs
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
  detailed_placement
}

source flow/spares.tcl
# supplies of the cells added since the floorplan
global_connect
check_placement -verbose

# every cell on both supplies, and the grid joined to them
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} { puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
    }
  }
}
if {$unconnected} { error "place: $unconnected supply pins unconnected" }
check_power_grid -net VDD
check_power_grid -net VSS

# the scan chains add no untimed path
if {![check_setup -verbose]} {
  error "place: the constraints leave gaps after stitching"
}

# reports, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/place_hold.rpt
report_path_groups $reports/place_groups.txt
set figures [open $reports/place_figures.txt w]
puts $figures "before_repair_setup_wns_ps [lindex $before_repair 0]"
puts $figures "before_repair_setup_tns_ps [lindex $before_repair 1]"
puts $figures "setup_wns_ps [sta::worst_slack -max]"
puts $figures "setup_tns_ps [sta::total_negative_slack -max]"
puts $figures "hold_wns_ps [sta::worst_slack -min]"
close $figures
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
