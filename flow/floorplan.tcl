source flow/setup.tcl

# bank and macro index come from the instance name
set macro_master fakeram_256x64
set macro_name_pattern {bank\[(\d+)\]\.macro\[(\d+)\]}

# floorplan targets
set die_area_limit 30080.0
set aspect 2.2
set pin_channel 8.0
set bank_gap 2.0
set keepout_size 15.0
set row_halo 1.0
set tap_distance 25

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]

# cell area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} { lappend macros $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 16} {
  error "expected 16 instances of $macro_master, found [llength $macros]"
}

# outline of release 3.0 under the die-area ceiling. The row count stays at 4 modulo 8: the north macros
# stand 42 um below the core's top edge, and only then do their M4 pins fall on the M4 tracks. The width is
# the even number of sites that the ceiling leaves, so the array's 0.108 um grid stays in step with the die.
set row_height 0.27
set site_width 0.054
set rows 428
if {$rows % 8 != 4} { error "floorplan: $rows rows put the north macros' M4 pins off the M4 tracks" }
# a margin of 1.08 um keeps rows, sites and M1 to M4 tracks in step with the die, and puts the pins of the
# mirrored south macros on M4 tracks
set margin 1.08
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {2 * int(floor(($die_area_limit / $die_height - 2 * $margin) / $site_width / 2))}]
set core_width [expr {$sites * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites), die %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows $sites [expr {$die_x1 * $die_y1}] [expr {100.0 * $utilization}]]
if {$die_x1 * $die_y1 > $die_area_limit} { error "floorplan: the die exceeds $die_area_limit um2" }

initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $site
source $platform/openRoad/make_tracks.tcl

# macros in four banks of 2 x 2
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set bank_width [expr {2 * $macro_width + $pin_channel}]
set array_width [expr {4 * $bank_width + 3 * $bank_gap}]
# the keep-out stands a third of the way in from the east edge, under the macro column named here, at least
# 1 um clear of the pin channels; the array sits at the middle of the range that allows, on a 0.108 um grid
set keepout_column bank_2_west
set keepout_clearance 1.0
set keepout_x0 [expr {round(($core_x0 + 2.0 * $core_width / 3.0 - $keepout_size / 2) / $site_width) * $site_width}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
switch $keepout_column {
  bank_2_east { set column_x [expr {2 * ($bank_width + $bank_gap) + $macro_width + $pin_channel}]; set channel_x [expr {$column_x - $pin_channel}] }
  bank_2_west { set column_x [expr {2 * ($bank_width + $bank_gap)}]; set channel_x [expr {$column_x + $macro_width}] }
  default { error "floorplan: no arrangement for the keep-out under $keepout_column" }
}
set channel_x1 [expr {$channel_x + $pin_channel}]
set lowest [expr {$keepout_x1 - $column_x - $macro_width}]
set highest [expr {$keepout_x0 - $column_x}]
if {$channel_x1 <= $column_x} {
  set highest [expr {min($highest, $keepout_x0 - $keepout_clearance - $channel_x1)}]
} else {
  set lowest [expr {max($lowest, $keepout_x1 + $keepout_clearance - $channel_x)}]
}
if {$lowest > $highest} { error "floorplan: the keep-out fits under no position of $keepout_column" }
set array_x0 [expr {round(($lowest + $highest) / 2.0 / 0.108) * 0.108}]
puts [format "floorplan: array %.3f to %.3f um (keep-out under %s for %.3f to %.3f), west region %.3f um, east region %.3f um" \
  $array_x0 [expr {$array_x0 + $array_width}] $keepout_column $lowest $highest [expr {$array_x0 - $core_x0}] [expr {$core_x1 - $array_x0 - $array_width}]]

set ordered {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $macro_name_pattern [string map {\\ {}} $name] -> bank index]} {
    lappend ordered [list $bank $index $name $inst]
  } else {
    lappend ordered [list -1 -1 $name $inst]
  }
}
set ordered [lsort -index 2 $ordered]
set position 0
foreach entry $ordered {
  lassign $entry bank index name inst
  if {$bank < 0} {
    set bank [expr {$position / 4}]
    set index [expr {$position % 4}]
    puts "floorplan: $name does not match the bank pattern, taken as bank $bank macro $index by name order"
  }
  incr position
  set bank_x [expr {$array_x0 + $bank * ($bank_width + $bank_gap)}]
  set west_x $bank_x
  set east_x [expr {$bank_x + $macro_width + $pin_channel}]
  # macros 0 and 1 in the north row, 2 and 3 in the south row, pin edges facing the pin channel
  switch $index {
    0 { set x $west_x; set y [expr {$core_y1 - $macro_height}]; set orient MY }
    1 { set x $east_x; set y [expr {$core_y1 - $macro_height}]; set orient R0 }
    2 { set x $west_x; set y $core_y0; set orient R180 }
    3 { set x $east_x; set y $core_y0; set orient MX }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d macro %d %s at %.3f %.3f %s" $bank $index $name $x $y $orient]
}

# macros inside the core, on the manufacturing grid and apart
set grid [expr {round([$tech getManufacturingGrid])}]
set core_box [$block getCoreArea]
foreach inst $macros {
  set macro_box [$inst getBBox]
  if {[$macro_box xMin] < [$core_box xMin] || [$macro_box yMin] < [$core_box yMin]
      || [$macro_box xMax] > [$core_box xMax] || [$macro_box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$macro_box xMin] < [$other_box xMax] && [$other_box xMin] < [$macro_box xMax]
        && [$macro_box yMin] < [$other_box yMax] && [$other_box yMin] < [$macro_box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# keep-out for the process monitor, a third of the way in from the east edge
# its north and south edges fall mid-row, so the M1 and M2 rails of the rows beside it stay whole
set keepout_y0 [expr {$core_y0 + (floor(($core_height / 2.0 - $keepout_size / 2) / $row_height) + 0.5) * $row_height}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach inst $macros {
  set macro_box [$inst getBBox]
  if {[$macro_box xMin] < [lindex $box 2] && [lindex $box 0] < [$macro_box xMax]
      && [$macro_box yMin] < [lindex $box 3] && [lindex $box 1] < [$macro_box yMax]} {
    error "floorplan: [$inst getName] overlaps the keep-out"
  }
}

# rows stop at the keep-out, so that its edges get endcaps and no tap lands inside
lassign $box keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $keepout_top || [$row_box yMax] <= $keepout_bottom} continue
  if {[$row_box xMax] <= $keepout_left || [$row_box xMin] >= $keepout_right} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_left [$row_box xMin]
  set row_right [$row_box xMax]
  set row_bottom [$row_box yMin]
  odb::dbRow_destroy $row
  if {$keepout_left > $row_left} {
    odb::dbRow_create $block ${name}_west $row_site $row_left $row_bottom $orient HORIZONTAL [expr {($keepout_left - $row_left) / $step}] $step
  }
  # the keep-out is no whole number of sites wide, so the east piece starts at the next site
  set east_left [expr {$row_left + int(ceil(($keepout_right - $row_left) / double($step))) * $step}]
  if {$row_right > $east_left} {
    odb::dbRow_create $block ${name}_east $row_site $east_left $row_bottom $orient HORIZONTAL [expr {($row_right - $east_left) / $step}] $step
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# pins, from the pin plan
source flow/pins.tcl

# figures for the floorplan check
set record [open $build/floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "utilization": %.3f, "aspect": %.3f,
 "core": [%.3f, %.3f, %.3f, %.3f], "keepout": [%.3f, %.3f, %.3f, %.3f], "pin_channel_um": %.3f,
 "signal_layers": "%s", "clock_layers": "%s"}} \
  $cell_area $macro_area $utilization $aspect $core_x0 $core_y0 $core_x1 $core_y1 \
  $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 $pin_channel $signal_layers $clock_layers]
close $record

source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
