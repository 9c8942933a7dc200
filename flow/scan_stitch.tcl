# seven chains on clk and one on hclk, chain i from scan_in[i] to scan_out[i]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 7
set fabric_chain 7
set band_height 5.0

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName]]
  switch $source {
    clk { lappend core_flops $entry }
    hclk { lappend fabric_flops $entry }
    default { error "scan_stitch: [$inst getName] is clocked from '$source', not from clk or hclk" }
  }
}

# chain order by bands of rows, alternately west to east and back
proc chain_order {flops band_height} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y name
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $name $entry]
  }
  set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] { lindex $item 3 }]
  # a chain never ends on the first stage of a synchronizer
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [string match *stage1* [lindex $ordered $last 3]]} {
    set ordered [linsert [lreplace $ordered $last $last] $last-1 [lindex $ordered $last]]
    incr last -1
  }
  return $ordered
}

# the core flops are cut into strips of equal count from west to east
set chains {}
set by_x [lsort -index 1 -real [lsort -index 3 $core_flops]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains $chain clk [chain_order [lrange $by_x $first $last] $band_height]
}
lappend chains $fabric_chain hclk [chain_order $fabric_flops $band_height]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# buffers and ties left without a reader go
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|TIE|HB)} [[$driver getMaster] getName]]} { return }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set record [open $build/scan_chains.txt w]
foreach {chain clock flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no port pair for chain $chain" }
  set previous [$scan_in getNet]
  foreach entry $flops {
    set inst [lindex $entry 0]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net $inst]
  }

  # the scan output leaves its tie-off for the last flop of the chain
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unread $tied
  puts $record "chain $chain clock $clock length [llength $flops] first [lindex $flops 0 3] last [lindex $flops end 3]"
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
}
close $record
