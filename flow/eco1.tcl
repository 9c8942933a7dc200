set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports

# spare clusters of the mapping table in the specification (ECO, release 1.2)
set fabric_cluster spare_38
set first_cluster spare_31
set second_cluster spare_33

# queries on the routed netlist

proc eco_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    # names hold the netlist's escapes, so they are matched without them
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco1: $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco1: [$net getName] has no driving cell"
}

proc eco_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc eco_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets of a repeater tree from a root net, each with its polarity (1 where inverted)
proc eco_tree {root} {
  set tree [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![eco_repeater $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [expr {$polarity ^ [eco_inverter $inst]}]
          lappend tree [$out getNet] $next
          lappend queue [$out getNet] $next
        }
      }
    }
  }
  return $tree
}

# the net of a tree with the given polarity that has a pin nearest to a point
proc eco_nearest_net {tree polarity point} {
  set best ""
  set nearest inf
  foreach {net sign} $tree {
    if {$sign != $polarity} continue
    foreach iterm [$net getITerms] {
      set distance [eco_distance [eco_centre [$iterm getInst]] $point]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }
  if {$best eq ""} { error "eco1: no net of polarity $polarity in the tree" }
  return $best
}

# clock nets of a clock port, through repeaters alone or also through clock gates
proc eco_clock_nets {port gated} {
  set nets {}
  set queue [list [$::block findNet $port]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {!([eco_repeater $inst] || ($gated && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"))} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}

# the free-running leaf whose nearest flop clock pin is nearest to a point
proc eco_clock_leaf {port point} {
  set best ""
  set nearest inf
  foreach net [eco_clock_nets $port 0] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
      set distance [eco_distance [eco_centre $inst] $point]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }
  return $best
}

# the scan link of a clock domain (a flop's output into the next flop's scan input) that lengthens least
# when flops from an entry point to an exit point are put into it
proc eco_scan_link {domain entry exit} {
  set best {}
  set added inf
  foreach net $domain {
    foreach iterm [$net getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$next getName]]} continue
      set scan_in [$next findITerm SI]
      if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
      set previous [eco_driver [$scan_in getNet]]
      if {![[$previous getMaster] isSequential]} continue
      set a [eco_centre $previous]
      set b [eco_centre $next]
      set extra [expr {[eco_distance $a $entry] + [eco_distance $exit $b] - [eco_distance $a $b]}]
      if {$extra < $added} {
        set added $extra
        set best [list $previous $next]
      }
    }
  }
  if {![llength $best]} { error "eco1: no scan link found" }
  return $best
}

# edits, with every net that gains or loses a pin kept for the router
set touched {}
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  lappend ::edits [format "%-24s %-4s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco1: net $name exists" }
  return [odb::dbNet_create $::block $name]
}

# function nets of the fabric register
set inject [eco_inst {u_ahb_regs.fabric_parity_inject$*}]
set inject_gate [eco_driver [eco_net $inject D]]
if {[[$inject_gate getMaster] getName] ni {AO33x1_ASAP7_75t_R AO33x2_ASAP7_75t_R AO33x1_ASAP7_75t_L AO33x2_ASAP7_75t_L}} {
  error "eco1: parity inject's next state is not an AO33 gate"
}
set data_2 [eco_tree [$block findNet {hwdata[2]}]]
set inject_out [eco_net $inject QN]
set terms {}
foreach pin {A1 A2 A3 B1 B2 B3} {
  dict set terms $pin [eco_net $inject_gate $pin]
}
# the reset gate is the net in both products, the data input comes from hwdata[2], the hold term from the
# register's own output, and the other two are the write select and its complement
set run ""
foreach pin {A1 A2 A3} {
  foreach other {B1 B2 B3} {
    if {[dict get $terms $pin] eq [dict get $terms $other]} { set run [dict get $terms $pin] }
  }
}
set write ""
set keep ""
foreach group {A B} {
  set nets {}
  set has_data 0
  foreach index {1 2 3} {
    set net [dict get $terms $group$index]
    if {$net eq $run} continue
    if {[dict exists $data_2 $net]} {
      set has_data 1
    } elseif {[eco_inverter [eco_driver $net]] && [eco_net [eco_driver $net] A] eq $inject_out} {
      continue
    } else {
      lappend nets $net
    }
  }
  if {[llength $nets] != 1} { error "eco1: product $group of the inject gate has [llength $nets] select nets" }
  if {$has_data} { set write [lindex $nets 0] } else { set keep [lindex $nets 0] }
}
if {$run eq "" || $write eq "" || $keep eq ""} { error "eco1: the inject gate's reset, write select or hold select was not found" }

# hwdata[3] where the fabric registers take it, in true polarity
set data_3_tree [eco_tree [$block findNet {hwdata[3]}]]
set data_3 ""
foreach {net sign} $data_3_tree {
  if {$sign} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_repeater [$iterm getInst]]} { set data_3 $net }
  }
}
if {$data_3 eq ""} { error "eco1: hwdata\[3\] reaches no logic in true polarity" }

# read data bit 3: its register loads the inverse of a gate that gives the bit's complement
set read_3 [eco_inst {u_ahb_regs.hrdata\[3\]$*}]
set read_3_inverter [eco_driver [eco_net $read_3 D]]
if {![eco_inverter $read_3_inverter]} { error "eco1: hrdata\[3\] is not loaded through an inverter" }
set read_3_complement [eco_net $read_3_inverter A]

# the control register select in complement, the partner of parity inject's output in the read data of bit 2
set read_2 [eco_inst {u_ahb_regs.hrdata\[2\]$*}]
set read_2_cone {}
set queue [list [eco_net $read_2 D]]
for {set level 0} {$level < 3} {incr level} {
  set next_queue {}
  foreach net $queue {
    set gate [eco_driver $net]
    lappend read_2_cone $gate
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next_queue [$iterm getNet] }
    }
  }
  set queue $next_queue
}
set control_select_n ""
foreach gate $read_2_cone {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne $inject_out} continue
    set pin [[$iterm getMTerm] getName]
    foreach partner [$gate getITerms] {
      set other [[$partner getMTerm] getName]
      if {$other ne $pin && [string index $other 0] eq [string index $pin 0] && [$partner isInputSignal]} {
        set control_select_n [$partner getNet]
      }
    }
  }
}
if {$control_select_n eq ""} { error "eco1: the control register select was not found in hrdata\[2\]'s cone" }

# core side: the enable sample and the core reset in true polarity near each synchronizer flop
set enable_sample [eco_inst {u_mark_banks.second_enable$*}]
set core_enable [eco_net $enable_sample D]
set reset_register [eco_inst {rst_q$*}]
set reset_tree [eco_tree [eco_net $reset_register QN]]

set fabric_flop [eco_inst ${fabric_cluster}_flop]
set first_flop [eco_inst ${first_cluster}_flop]
set second_flop [eco_inst ${second_cluster}_flop]
set first_reset [eco_nearest_net $reset_tree 1 [eco_centre $first_flop]]
set second_reset [eco_nearest_net $reset_tree 1 [eco_centre $second_flop]]

# clock leaves and scan links
set fabric_leaf [eco_clock_leaf hclk [eco_centre $fabric_flop]]
set first_leaf [eco_clock_leaf clk [eco_centre $first_flop]]
set second_leaf [eco_clock_leaf clk [eco_centre $second_flop]]
set fabric_link [eco_scan_link [eco_clock_nets hclk 1] [eco_centre $fabric_flop] [eco_centre $fabric_flop]]
set first_link [eco_scan_link [eco_clock_nets clk 1] [eco_centre $first_flop] [eco_centre $second_flop]]

set found [open $reports/eco1_nets.txt w]
foreach {role net} [list "reset gate (hresetn)" $run "write select" $write "hold select" $keep "hwdata\[3\]" $data_3 \
    "read bit 3 complement" $read_3_complement "control select complement" $control_select_n "core enable" $core_enable \
    "core reset at first stage" $first_reset "core reset at second stage" $second_reset "hclk leaf" $fabric_leaf \
    "clk leaf, first stage" $first_leaf "clk leaf, second stage" $second_leaf] {
  puts $found [format "%-28s %s" $role [$net getName]]
}
puts $found [format "%-28s %s -> %s" "hclk scan link" [[lindex $fabric_link 0] getName] [[lindex $fabric_link 1] getName]]
puts $found [format "%-28s %s -> %s" "clk scan link" [[lindex $first_link 0] getName] [[lindex $first_link 1] getName]]
close $found

# the spare cells of the three clusters and their tie nets are released from dont_touch for the edits
foreach cluster [list $fabric_cluster $first_cluster $second_cluster] {
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} { $inst setDoNotTouch 0 }
  }
  foreach net [$block getNets] {
    if {[string match ${cluster}_* [$net getName]]} { $net setDoNotTouch 0 }
  }
}

# the global router follows the edits from here
global_route -start_incremental

# fabric register CTRL[3]: next state hresetn & (write ? hwdata[3] : marks_off), read back in hrdata[3]
set edits {}
set marks_off_n [eco_new_net eco1_marks_off_n]
set marks_off [eco_new_net eco1_marks_off]
set marks_off_next_n [eco_new_net eco1_marks_off_next_n]
set marks_off_select [eco_new_net eco1_marks_off_select]
set marks_off_next [eco_new_net eco1_marks_off_next]
set read_3_next [eco_new_net eco1_hrdata_3_next]
eco_connect $fabric_flop QN $marks_off_n
eco_connect [eco_inst ${fabric_cluster}_inv_0] A $marks_off_n
eco_connect [eco_inst ${fabric_cluster}_inv_0] Y $marks_off
set mux [eco_inst ${fabric_cluster}_mux]
eco_connect $mux A1 $write
eco_connect $mux A2 $data_3
eco_connect $mux B1 $keep
eco_connect $mux B2 $marks_off
eco_connect $mux Y $marks_off_select
eco_connect [eco_inst ${fabric_cluster}_nand2] A $marks_off_select
eco_connect [eco_inst ${fabric_cluster}_nand2] B $run
eco_connect [eco_inst ${fabric_cluster}_nand2] Y $marks_off_next_n
eco_connect [eco_inst ${fabric_cluster}_inv_1] A $marks_off_next_n
eco_connect [eco_inst ${fabric_cluster}_inv_1] Y $marks_off_next
eco_connect $fabric_flop D $marks_off_next
eco_connect $fabric_flop CLK $fabric_leaf
set read_gate [eco_inst ${fabric_cluster}_oai21]
eco_connect $read_gate A1 $control_select_n
eco_connect $read_gate A2 $marks_off_n
eco_connect $read_gate B $read_3_complement
eco_connect $read_gate Y $read_3_next
eco_connect $read_3 D $read_3_next

# the wire to the first stage crosses 60 um of the channel, more than the flop drives within the slew limit,
# so the cluster's buffer drives it
set marks_off_far [eco_new_net eco1_marks_off_n_far]
eco_connect [eco_inst ${fabric_cluster}_buf] A $marks_off_n
eco_connect [eco_inst ${fabric_cluster}_buf] Y $marks_off_far

# two-flop synchronizer, each stage reset by the core reset through its gate
set first_n [eco_new_net eco1_marks_off_sync_first_n]
set first_next [eco_new_net eco1_marks_off_sync_first_next]
set second_n [eco_new_net eco1_marks_off_sync_n]
set second_next [eco_new_net eco1_marks_off_sync_next]
eco_connect [eco_inst ${first_cluster}_nor2] A $first_reset
eco_connect [eco_inst ${first_cluster}_nor2] B $marks_off_far
eco_connect [eco_inst ${first_cluster}_nor2] Y $first_next
eco_connect $first_flop D $first_next
eco_connect $first_flop QN $first_n
eco_connect $first_flop CLK $first_leaf
# the second input of the AOI21 stays on its tie-high net, which makes the gate a NOR
eco_connect [eco_inst ${second_cluster}_aoi21] A1 $first_n
eco_connect [eco_inst ${second_cluster}_aoi21] B $second_reset
eco_connect [eco_inst ${second_cluster}_aoi21] Y $second_next
eco_connect $second_flop D $second_next
eco_connect $second_flop QN $second_n
eco_connect $second_flop CLK $second_leaf

# the enable sample takes core enable and not marks_off
set sample_n [eco_new_net eco1_enable_sample_n]
set sample_next [eco_new_net eco1_enable_sample_next]
eco_connect [eco_inst ${second_cluster}_nand2] A $core_enable
eco_connect [eco_inst ${second_cluster}_nand2] B $second_n
eco_connect [eco_inst ${second_cluster}_nand2] Y $sample_n
eco_connect [eco_inst ${second_cluster}_inv_0] A $sample_n
eco_connect [eco_inst ${second_cluster}_inv_0] Y $sample_next
eco_connect $enable_sample D $sample_next

# scan: the fabric flop joins the hclk chain, both stages join one clk chain in order
proc eco_stitch {link flops} {
  lassign $link previous next
  set scan_enable [eco_net $next SE]
  set source [eco_net $previous QN]
  foreach flop $flops {
    eco_connect $flop SI $source
    eco_connect $flop SE $scan_enable
    set source [eco_net $flop QN]
  }
  eco_connect $next SI $source
}
eco_stitch $fabric_link [list $fabric_flop]
eco_stitch $first_link [list $first_flop $second_flop]

set touched [lsort -unique $touched]
set listing [open $reports/eco1_edits.txt w]
puts $listing [join $edits \n]
puts $listing "\nnets rerouted: [llength $touched]"
puts $listing [join $touched \n]
close $listing
puts "eco1: [llength $edits] pin edits, [llength $touched] nets to reroute"

# only the touched nets lose their wires; the router keeps every other route
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -top_routing_layer M7 -output_drc $reports/eco1_route_drc.rpt
set markers [mend_route]

# scan chains as stitched now, each traced from its input port through any repeaters to its output port
proc eco_scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[eco_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[eco_scan_next [$out getNet]] }
      }
    }
  }
  return $found
}
proc eco_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [eco_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [eco_scan_out [$out getNet]]} { return 1 }
      }
    }
  }
  return 0
}
set hclk_nets [eco_clock_nets hclk 1]
set chains [open $build/scan_chains.txt w]
for {set index 0} {$index < 8} {incr index} {
  set net [$block findNet "scan_in\[$index\]"]
  if {$net eq "NULL"} { error "eco1: no net scan_in\[$index\]" }
  set flops {}
  while {1} {
    set next [eco_scan_next $net]
    if {[llength $next] == 0 && [eco_scan_out $net]} break
    if {[llength $next] != 1} { error "eco1: chain $index forks or stops after [llength $flops] flops" }
    set flop [lindex $next 0]
    if {[llength $flops] > 20000} { error "eco1: chain $index does not end" }
    lappend flops $flop
    set net [eco_net $flop QN]
  }
  set clock [expr {[[eco_pin [lindex $flops 0] CLK] getNet] in $hclk_nets ? "hclk" : "clk"}]
  puts $chains "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $chains

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER*} $build/final.v

# checks of the patched database
check_placement -verbose
set faults [wiring_faults]
set markers [route_markers $reports/eco1_final_drc.rpt]

# timing on extracted wires, with the port budgets read again on the extracted tree
time_extracted $build/final.spef
write_sdc $build/final.sdc
check_setup -verbose > $reports/eco1_check_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/eco1_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/eco1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt

set figures [open $reports/eco1_figures.txt w]
puts $figures "setup_wns_ps [sta::worst_slack -max -corner slow]"
puts $figures "hold_wns_ps [sta::worst_slack -min -corner fast]"
puts $figures "router_markers $markers"
puts $figures "wiring_faults $faults"
puts $figures "nets_rerouted [llength $touched]"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts $figures "electrical_violations $electrical"
close $figures
report_worst_slack -max
report_worst_slack -min

# sign-off holds the same slew, capacitance and fanout limits
if {$electrical} {
  error "eco1: $electrical pins over the slew, capacitance or fanout limits; see eco1_electrical.rpt"
}
