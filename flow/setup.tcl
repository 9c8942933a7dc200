set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# corners
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  # typical view only, derated in the constraints
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# technology and cells, or the previous stage
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $::env(NETLIST)
  link_design pdec
}

# parasitics
source $platform/setRC.tcl
# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# clock nets are estimated on M5, since the platform's average is 2.7 times its resistance
set_wire_rc -clock -layer M5

# the extraction corner is set to sign-off's: the router's extractor takes via resistance from these
# values, not from the technology LEF, which has none, so they repeat sign-off's for every cut layer
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# extraction rules with each layer's capacitance scaled to what sign-off's extractor reads from the same
# rules: on layout_4 the router's extractor read M2 16 % higher per um, M3 6, M4 5 and M5 7 % higher,
# M6 the same and M7 6 % lower, which alone cost the worst register paths 5 to 15 ps of setup
set rules_scale {2 0.864 3 0.942 4 0.954 5 0.932 6 1.0 7 1.066}
set extraction_rules $build/rcx_patterns_signoff.rules
set source_channel [open $platform/rcx_patterns.rules]
set rules_channel [open $extraction_rules.new w]
set scale 1.0
while {[gets $source_channel line] >= 0} {
  if {[regexp {^Metal (\d+) (\w+)} $line -> layer table]} {
    set scale [expr {$table ne "RESOVER" && [dict exists $rules_scale $layer] ? [dict get $rules_scale $layer] : 1.0}]
  } elseif {$scale != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
    lassign $line distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
  }
  puts $rules_channel $line
}
close $source_channel
close $rules_channel
file rename -force $extraction_rules.new $extraction_rules

# parasitics extracted, written and read back, then the constraints read again on them: the port budgets
# take their reference register from the clock arrivals, and read before any wires they pick another one
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef $spef
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# signals and clocks stay below M8, which with M9 carries the grid only
set signal_layers M2-M7
set clock_layers M4-M7
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# settings of the layout tool that OpenROAD lacks
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# cells kept out of placement and repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# constraints, where a pattern that matches nothing stops the flow
proc checked_query {command args} {
  # queries that the constraint commands make on their own are passed through
  set caller [info frame -1]
  if {![dict exists $caller cmd] || ![string match "$command *" [dict get $caller cmd]]} {
    return [${command}_unchecked {*}$args]
  }
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [${command}_unchecked -quiet {*}$options $pattern]]} {
      error "constraints: $command $pattern matches nothing"
    }
  }
  return [${command}_unchecked {*}$args]
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ${command}_unchecked
  interp alias {} $command {} checked_query $command
}
read_sdc $sdc_file
foreach command $queries {
  interp alias {} $command {}
  rename ${command}_unchecked $command
}
