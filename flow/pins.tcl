# signal pins from the pin plan (flow/pin_plan.csv, the specification's Floorplan, Pin plan): every position
# is computed from the plan and every port is found by its name; no pin is left to the pin placer
set pin_origin 0.012
set pin_pitch 0.192
# M4 and M6 tracks (M5 and M7 across the north edge) never coincide: odd slots stand 4 nm further, on the
# upper layer's track, so that each layer keeps one pitch of two slots
set pin_odd_shift 0.004
set pin_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

proc read_pin_plan {path} {
  set channel [open $path]
  set rows {}
  set header {}
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {$header ne {interface edge slot port bits}} { error "pins: unexpected header in $path: $line" }
      continue
    }
    if {[llength $fields] != 5} { error "pins: unreadable line in $path: $line" }
    lappend rows $fields
  }
  close $channel
  return $rows
}

proc plan_slot_position {slot} {
  expr {$::pin_origin + $::pin_pitch * $slot + ($slot % 2 ? $::pin_odd_shift : 0.0)}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set placed_pins {}
set used_slots {}
foreach row [read_pin_plan flow/pin_plan.csv] {
  lassign $row interface edge first port bits
  for {set bit 0} {$bit < $bits} {incr bit} {
    set name [expr {$bits == 1 ? $port : "$port\[$bit\]"}]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: the plan names $name ($interface), which is no port of the block" }
    if {[dict exists $placed_pins $name]} { error "pins: the plan places $name twice" }
    set slot [expr {$first + $bit}]
    if {[dict exists $used_slots $edge,$slot]} { error "pins: slot $slot of the $edge edge holds two pins" }
    dict set used_slots $edge,$slot $name
    set layer [lindex [dict get $pin_layers $edge] [expr {$slot % 2}]]
    set along [plan_slot_position $slot]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_x1 $along] }
      north { set location [list $along $die_y1] }
      south { set location [list $along 0.0] }
      default { error "pins: unknown edge $edge for $name" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed_pins $name [list $edge $layer $along]
  }
}

# each pin where the plan puts it, and no signal port without a place in the plan
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  if {![dict exists $placed_pins $name]} { error "pins: port $name has no place in the plan" }
  lassign [dict get $placed_pins $name] edge layer along
  set box [$bterm getBBox]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
  set on_edge [switch $edge {
    west  { expr {[$box xMin] == [$die xMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
  }]
  if {abs($centre - $along * $dbu) > 0.5 || $pin_layer ne $layer || !$on_edge} {
    lappend misplaced "$name at [expr {$centre / $dbu}] on $pin_layer (plan [format %.3f $along] on $layer, $edge edge)"
  }
}
if {[llength $misplaced]} { error "pins: [llength $misplaced] pins off the plan: [lrange $misplaced 0 4]" }
puts "pins: [dict size $placed_pins] signal pins placed from the plan"
