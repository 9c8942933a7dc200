set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# the flops that the ECO joined to the function, and the registers whose next state it changed
set new_flops {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_*_flop $name] && [[[$inst findITerm D] getNet] getName] ne [[[$inst findITerm SI] getNet] getName]} {
    lappend new_flops $name
  }
}
foreach line [split [read [set channel [open $reports/eco1_edits.txt]]] \n] {
  if {[regexp {^(\S+)\s+D\s} $line -> name] && ![string match spare_* $name]} { lappend changed $name }
}
close $channel
if {[llength $new_flops] != 3} { error "eco1_timing: [llength $new_flops] spare flops are in use, not 3" }

proc path_row {path} {
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# the paths to compare: the 20 worst setup paths at SS and hold paths at FF, and every path through the
# ECO's flops and changed registers at both corners, chosen on sign-off's extraction
read_spef $build/final_rcx.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set rows {}
foreach {corner kind delay} {slow setup max fast hold min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20 -endpoint_path_count 1] {
    lappend rows [list worst $corner $kind {*}[path_row $path]]
  }
}
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    foreach flop $new_flops {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -from [get_pins $flop/CLK] -group_path_count 8 -endpoint_path_count 1] {
        lappend rows [list new $corner $kind {*}[path_row $path]]
      }
    }
    foreach register [concat $new_flops $changed] {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $register/D] -group_path_count 4 -endpoint_path_count 1] {
        lappend rows [list new $corner $kind {*}[path_row $path]]
      }
    }
  }
}
set rows [lsort -unique $rows]

# the same paths on the flow's own extraction
read_spef $build/final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set table [open $reports/eco1_paths.txt w]
puts $table [format "%-5s %-4s %-5s %-52s %-52s %9s %9s" set corner check startpoint endpoint signoff_rc flow_rc]
foreach row [lsort -index 5 -real $rows] {
  lassign $row set corner kind start end slack
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -from $from -to $to] 0]
  puts $table [format "%-5s %-4s %-5s %-52s %-52s %9.1f %9.1f" $set $corner $kind $start $end $slack [get_property $path slack]]
}
close $table
