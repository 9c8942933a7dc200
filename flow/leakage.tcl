set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# the ECO stage's margins, read from its figures so that the two stages keep the same ones
set channel [open $reports/eco_figures.txt]
set eco_figures [read $channel]
close $channel
if {![regexp {margins setup_margin_ps (\S+) hold_margin_ps (\S+)} $eco_figures -> setup_margin hold_margin]} {
  error "leakage: eco_figures.txt gives no margins"
}

# extracted wires and the port budgets on them, as the ECO stage left them; a swap moves no wire
time_extracted $build/8_leakage.spef

# a swap may spend slack down to the margin, or down to what the ECO stage left where that is less
set setup_floor [expr {min($setup_margin, [sta::worst_slack -max])}]
set hold_floor [expr {min($hold_margin, [sta::worst_slack -min])}]
set tns_floor [sta::total_negative_slack -max]
set start [list [sta::worst_slack -max] [sta::worst_slack -min]]

# a swap to a slower Vt weakens its cell's drive, so the slew and capacitance limits are held as well:
# no more pins over them than the ECO stage left
proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set electrical_floor [electrical_count]

proc timing_holds {} {
  expr {[sta::worst_slack -max] >= $::setup_floor && [sta::worst_slack -min] >= $::hold_floor
    && [sta::total_negative_slack -max] >= $::tns_floor && [electrical_count] <= $::electrical_floor}
}

# leakage at the slow corner, all cells and without the macros, in mW, and the cells of each threshold voltage
proc leakage_figures {} {
  with_output_to_variable report { report_power -corner slow -digits 5 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
    error "leakage: report_power gives no Total or Macro leakage"
  }
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  list [format %.4f [expr {$total * 1e3}]] [format %.4f [expr {($total - $macro) * 1e3}]] {*}[dict values $counts]
}
set before [leakage_figures]

# cells of the clock network and cells held by dont_touch keep their threshold voltage
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# a batch of swaps {instance name from to} is applied and timed; where a margin breaks, the swaps on the
# failing paths are undone, and where none of them is on those paths the batch is undone and its halves tried
proc failing_cells {} {
  set cells {}
  # the cells that drive a pin over the slew or capacitance limit
  if {[electrical_count] > $::electrical_floor} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $report] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        dict set cells [get_full_name [$driver instance]] 1
      }
    }
  }
  foreach {side floor} [list max $::setup_floor min $::hold_floor] {
    foreach end [find_timing_paths -path_delay $side -slack_max [expr {max($floor, 0.0)}] -group_path_count 50 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} { dict set cells [get_full_name [$pin instance]] 1 }
      }
    }
  }
  return $cells
}

proc try_swaps {swaps} {
  foreach swap $swaps { replace_cell [lindex $swap 0] [lindex $swap 3] }
  set kept $swaps
  while {![timing_holds]} {
    set failing [failing_cells]
    set on_paths {}
    set others {}
    foreach swap $kept {
      if {[dict exists $failing [lindex $swap 1]]} { lappend on_paths $swap } else { lappend others $swap }
    }
    if {![llength $on_paths]} {
      foreach swap $kept { replace_cell [lindex $swap 0] [lindex $swap 2] }
      if {[llength $kept] == 1} {
        incr ::undone
        return 0
      }
      set half [expr {[llength $kept] / 2}]
      return [expr {[try_swaps [lrange $kept 0 $half-1]] + [try_swaps [lrange $kept $half end]]}]
    }
    foreach swap $on_paths { replace_cell [lindex $swap 0] [lindex $swap 2] }
    incr ::undone [llength $on_paths]
    set kept $others
  }
  return [llength $kept]
}

# Vt recovery: each cell goes one threshold voltage up, SLVT to LVT and then LVT to RVT, those with most
# setup slack at either corner first, in batches timed incrementally; the footprints match, so no wire moves
set undone 0
set swapped {}
set batch_size 1000
foreach {from to} {SL L L R} {
  set slack {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set name [get_full_name [$pin instance]]
    set value [get_property $pin slack_max]
    if {![string is double -strict $value]} { set value 1e6 }
    if {![dict exists $slack $name] || $value < [dict get $slack $name]} { dict set slack $name $value }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> cell]} continue
    # the database escapes the brackets that the timer's names carry plain
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isDoNotTouch] || [clock_cell $inst] || ![dict exists $slack $name]} continue
    if {[dict get $slack $name] < $setup_margin} continue
    if {![llength [get_lib_cells -quiet ${cell}_ASAP7_75t_$to]]} continue
    lappend candidates [list [$inst getName] $name [$master getName] ${cell}_ASAP7_75t_$to [dict get $slack $name]]
  }
  set candidates [lsort -real -decreasing -index 4 $candidates]
  set count 0
  for {set i 0} {$i < [llength $candidates]} {incr i $batch_size} {
    incr count [try_swaps [lrange $candidates $i [expr {$i + $batch_size - 1}]]]
  }
  dict set swapped $from$to $count
  puts "leakage: [llength $candidates] cells tried from $from to $to, $count swapped"
}

set after [leakage_figures]
set finish [list [sta::worst_slack -max] [sta::worst_slack -min]]
if {![timing_holds]} {
  error "leakage: setup [lindex $finish 0] ps or hold [lindex $finish 1] ps under the floors $setup_floor and $hold_floor, or [electrical_count] pins over the slew and capacitance limits against $electrical_floor"
}
write_db $build/8_leakage.odb

set figures [open $reports/leakage_figures.txt w]
puts $figures "corner slow"
foreach {label values} [list before $before after $after] {
  lassign $values total cells slvt lvt rvt
  puts $figures "$label leakage_mw $total leakage_cells_mw $cells slvt $slvt lvt $lvt rvt $rvt"
}
puts $figures "swaps slvt_to_lvt [dict get $swapped SLL] lvt_to_rvt [dict get $swapped LR] undone $undone"
puts $figures "setup_wns_ps before [lindex $start 0] after [lindex $finish 0] floor $setup_floor"
puts $figures "hold_wns_ps before [lindex $start 1] after [lindex $finish 1] floor $hold_floor"
puts $figures "electrical_violations before $electrical_floor after [electrical_count]"
close $figures
report_worst_slack -max
report_worst_slack -min
