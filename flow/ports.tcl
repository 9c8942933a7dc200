# timing repair may take out a port's buffer, and sign-off wants one at every port that switches
proc buffer_bare_ports {buffer} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set bare 0
    set tied 0
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $name]} { set tied 1 }
      if {![string match BUF* $name]} { set bare 1 }
    }
    if {$bare && !$tied} {
      set index [llength $mended]
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buf_$index -net_name port_net_$index
      lappend mended [$bterm getName]
    }
  }
  puts "ports: [llength $mended] ports given a buffer again: [lrange $mended 0 9]"
  return [llength $mended]
}
