# spare cells for metal-only changes, in clusters over the logic regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set reports $build/reports
file mkdir $reports

# one cluster: role, master and the tie cell that holds its inputs
# the mux is AO22 with one of the inverters on its select, since the kit has no mux cell
set spare_cluster {
  inv_0 INVx2_ASAP7_75t_R   lo
  inv_1 INVx2_ASAP7_75t_R   lo
  buf   BUFx2_ASAP7_75t_R   lo
  nand2 NAND2x1_ASAP7_75t_R hi
  nor2  NOR2x1_ASAP7_75t_R  lo
  aoi21 AOI21x1_ASAP7_75t_R hi
  oai21 OAI21x1_ASAP7_75t_R lo
  mux   AO22x1_ASAP7_75t_R  lo
  flop  SDFHx1_ASAP7_75t_R  lo
}
set spare_ties {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
foreach {role master tie} $spare_cluster {
  if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spares: no master $master" }
}

# macro rows, array ends and the pin channels between the macro columns
set channel_bottom [$core yMin]
set channel_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
if {![llength $columns]} { error "spares: no macros in the north row" }
set columns [lsort -integer -index 0 -unique $columns]
set array_x0 [lindex $columns 0 0]
set array_x1 [lindex $columns end 1]

# areas that hold logic, with a name for the report
set areas [list \
  west [list [$core xMin] [$core yMin] $array_x0 [$core yMax]] \
  east [list $array_x1 [$core yMin] [$core xMax] [$core yMax]] \
  channel [list $array_x0 $channel_bottom $array_x1 $channel_top]]
set bank 0
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  # the 2 um gaps between banks hold no rows worth a cluster
  if {$gap < 4 * $dbu} continue
  lappend areas pin_channel_${bank}_north [list [lindex $left 1] $channel_top [lindex $right 0] [$core yMax]]
  lappend areas pin_channel_${bank}_south [list [lindex $left 1] [$core yMin] [lindex $right 0] $channel_bottom]
  incr bank
}

proc spare_area {areas x y} {
  set found outside
  foreach {name box} $areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set found $name
      if {[string match pin_channel* $name]} { break }
    }
  }
  return $found
}

# keep-out and bus stations stay clear of spares
set excluded {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend excluded keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {![string match station_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend excluded [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $excluded]} { error "spares: found neither the keep-out nor the station regions" }

proc spare_excluded {excluded x0 y0 x1 y1} {
  foreach {name box} $excluded {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return $name }
  }
  return ""
}

# cluster centres on a lattice set per area for this outline, kept 3 um clear of the keep-out and the
# stations; the 22 um of release 2.0 gives one row of centres in the 31.6 um channel and about 30 clusters
set pitches {west 18.0 east 18.0 channel 12.0}
set clearance [expr {round(3.0 * $dbu)}]
set centres {}
foreach {name box} $areas {
  lassign $box x0 y0 x1 y1
  set pitch [expr {([dict exists $pitches $name] ? [dict get $pitches $name] : 22.0) * $dbu}]
  set across [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set up [expr {max(1, round(($y1 - $y0) / $pitch))}]
  # bank registers and the hold buffers of the macro pins crowd the pin channels already
  if {[string match pin_channel* $name]} { set up 1 }
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $up} {incr j} {
      set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $across)}]
      set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $up)}]
      if {[spare_excluded $excluded [expr {$x - $clearance}] [expr {$y - $clearance}] \
             [expr {$x + $clearance}] [expr {$y + $clearance}]] ne ""} continue
      lappend centres [list $name $x $y]
    }
  }
}

# function flops behind a clock gate, with their clock nets
set gated {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  lappend gated {*}[$inst getLocation] [$clock_pin getNet]
}
if {![llength $gated]} { error "spares: no flop behind a clock gate" }

# cells of each cluster, inputs on their tie cell
# a tied clock pin is an unclocked register, which the setup check after placement rejects, so each spare
# flop takes the gated clock of the nearest function flop; hung on clk itself, the spares became sinks of
# the root and deepened the whole tree
set spares {}
set number 0
foreach centre $centres {
  lassign $centre area x y
  set prefix [format spare_%02d $number]
  set nearest inf
  foreach {flop_x flop_y net} $gated {
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set clock_net $net
    }
  }
  incr number
  foreach {level master} $spare_ties {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_tie$level]
    set tie_net($level) [odb::dbNet_create $block ${prefix}_$level]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $tie_net($level) }
    }
    lappend spares $tie $x $y
  }
  foreach {role master tie} $spare_cluster {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net($tie)
      }
    }
    lappend spares $inst $x $y
  }
}

# legal sites near each centre, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach {inst x y} $spares {
  $inst setLocation [expr {$x + ($index % 3 - 1) * $row_height}] [expr {$y + ($index / 3 % 4 - 2) * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# fixed in place, and out of reach of repair; flops stay free of dont_touch, which stops the tree builder
foreach {inst x y} $spares {
  $inst setPlacementStatus LOCKED
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# report, with each cell judged where it landed
set listing [open $reports/spares.txt w]
puts $listing [format "%-20s %-22s %9s %9s  %s" instance master x_um y_um region]
set farthest 0.0
set wrong {}
foreach {inst x y} $spares {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [spare_area $areas $cx $cy]
  set farthest [expr {max($farthest, hypot($cx - $x, $cy - $y) / $dbu)}]
  set blocked [spare_excluded $excluded [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$blocked ne "" || $area eq "outside"} { lappend wrong "[$inst getName] ($blocked$area)" }
  puts $listing [format "%-20s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $area]
  incr tally($area)
  incr tally([[$inst getMaster] getName])
}
close $listing
if {[llength $wrong]} { error "spares: [llength $wrong] cells off the logic regions: [lrange $wrong 0 4]" }
if {$farthest > 10.0} { error [format "spares: a cell landed %.1f um from its cluster centre" $farthest] }

# spares counted apart from the function's cells
set function_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} continue
  incr function_cells
}
puts [format "spares: %d cells in %d clusters, %d function cells, farthest %.1f um from its centre" \
  [expr {[llength $spares] / 3}] [llength $centres] $function_cells $farthest]
foreach name [lsort [array names tally]] {
  puts [format "spares: %-22s %4d" $name $tally($name)]
}
