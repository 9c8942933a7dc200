# bus stations: x in um from the die's west edge and the names of their registers
# scripts/check_stations.py reads these two tables, so they stay plain Tcl lists
set stations {
  write_station   {x 71.2  registers {^u_mark_banks\.station_(valid|line|word)(\[|\$)}}
  bank_0          {x 95.9  registers {^u_mark_banks\.bank\[0\]\.}}
  bank_1          {x 139.3 registers {^u_mark_banks\.bank\[1\]\.}}
  bank_2          {x 182.8 registers {^u_mark_banks\.bank\[2\]\.}}
  bank_3          {x 226.2 registers {^u_mark_banks\.bank\[3\]\.}}
  bank_mux        {x 240.0 registers {^u_mark_banks\.(rd_word0|rd_word1|rd_chunk_ok|rd_valid)(\[|\$)}}
  request         {x 250.0 registers {^u_fetch_align\.(req_valid|req_line|req_next_line|request_address\[[45]\])(\[|\$)}}
  output          {x 250.0 registers {^u_fetch_align\.mark_}}
  fill_done       {x 250.0 registers {^u_mark_banks\.fill_done(_line)?(\[|\$)}}
  redirect_west   {x 6.0   registers {^u_redirect_pipe\.west_}}
  redirect_middle {x 127.7 registers {^u_redirect_pipe\.middle_}}
  redirect_east   {x 250.0 registers {^u_redirect_pipe\.out_}}
}

# each bus runs from one group of stations to the next
set buses {
  fill_write    {write_station {bank_0 bank_1 bank_2 bank_3}}
  fetch_address {request {bank_3 bank_2 bank_1 bank_0}}
  read_return   {{bank_0 bank_1 bank_2 bank_3} bank_mux output}
  redirect      {redirect_west redirect_middle redirect_east}
}

set station_half_width 6.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# central channel, between the south and north macro rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } elseif {[$box yMin] >= $middle} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}

# flops by name, without the escapes of the netlist
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend flops [string map {\\ {}} [$inst getName]] $inst
  }
}

# stations at one x share a region, and neighbours that overlap are cut at the midpoint between them,
# because the placers take no overlapping regions
set boxes {}
foreach {name station} [lsort -stride 2 -index {1 1} -real $stations] {
  set x [dict get $station x]
  set x0 [expr {max([$core xMin], round(($x - $station_half_width) * $dbu))}]
  set x1 [expr {min([$core xMax], round(($x + $station_half_width) * $dbu))}]
  if {[llength $boxes]} {
    lassign [lindex $boxes end] last_names last_x last_x0 last_x1
    if {$x == $last_x} {
      lset boxes end 0 [linsert $last_names end $name]
      continue
    }
    if {$x0 < $last_x1} {
      set x0 [expr {round(($x + $last_x) / 2.0 * $dbu)}]
      lset boxes end 3 $x0
    }
  }
  lappend boxes [list [list $name] $x $x0 $x1]
}

# inclusive regions across the central channel, so that other cells may share the rows
foreach box $boxes {
  lassign $box names x x0 x1
  set region [odb::dbRegion_create $block station_[join $names _]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $channel_bottom $x1 $channel_top
  set group [odb::dbGroup_create $region station_[join $names _]]
  foreach name $names {
    set pattern [dict get $stations $name registers]
    set count 0
    foreach {flop_name inst} $flops {
      if {[regexp $pattern $flop_name]} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "stations: no register of $name matches $pattern"
    }
    puts [format "stations: %-16s %4d registers at x %.1f to %.1f, y %.1f to %.1f" $name $count \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$channel_bottom / double($dbu)}] [expr {$channel_top / double($dbu)}]]
  }
}
