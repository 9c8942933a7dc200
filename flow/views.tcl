set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# one corner per session, since a second corner's delays leak into the model
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build/final.odb

# the model must not carry the input ports' driving cell into its arcs, so those lines are skipped
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# the kit's extraction rules hold a single model, so both corners read the same nominal parasitics
read_spef $build/final.spef

write_timing_model -library_name pdec_[string tolower $tag] -cell_name pdec $views/pdec_[string tolower $tag].lib

# layout abstract, netlist, parasitics and constraints once, from the slow session
if {$corner ne "slow"} exit

# every occupied layer is closed over the whole die; the keep-out is cut out of the layers found empty there
write_abstract_lef -bloat_occupied_layers $build/abstract.lef
file copy -force $build/final.v $views/pdec.v
file copy -force $build/final.spef $views/pdec.spef
file copy -force $build/final.sdc $views/pdec.sdc

# keep-out, the hard placement blockage with routing blockages on M1 to M3 over the same box
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set routing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend routing [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set covered 1
  foreach layer {M1 M2 M3} {
    if {![dict exists $routing $layer] || $box ni [dict get $routing $layer]} { set covered 0 }
  }
  if {$covered} { lappend keepouts $box }
}
if {[llength $keepouts] != 1} {
  error "views: expected one keep-out (placement and M1 to M3 blockages on one box), found [llength $keepouts]"
}
set keepout_box [lindex $keepouts 0]

proc over_keepout {x0 y0 x1 y1} {
  lassign $::keepout_box kx0 ky0 kx1 ky1
  expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}
}

proc count_shape {kind layer x0 y0 x1 y1} {
  if {![over_keepout $x0 $y0 $x1 $y1]} return
  dict incr ::found "$layer $kind"
}

proc microns {args} {
  lmap value $args { format %.3f [expr {$value / double($::dbu)}] }
}

# shapes over the keep-out: routed wires and vias, supply wires and vias, block pins and cells
set found {}
set straps {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach cut [$box getViaBoxes] {
          count_shape supply [[$cut getTechLayer] getName] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      count_shape supply $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      if {[over_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend straps [list [$net getName] $layer {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      count_shape signal [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    foreach box [$via getBoxes] {
      count_shape signal [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      count_shape pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[over_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr cells }
}

# one line per layer for the abstract's openings and the integration notes
set record [open $build/reports/views_keepout.txt w]
puts $record "keepout [microns {*}$keepout_box]"
puts $record "cells $cells"
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  set counts [lmap kind {signal supply pin} {
    expr {[dict exists $found "$name $kind"] ? [dict get $found "$name $kind"] : 0}
  }]
  puts $record "layer $name [$layer getType] signal [lindex $counts 0] supply [lindex $counts 1] pin [lindex $counts 2]"
}
foreach strap [lsort -index 1 $straps] {
  puts $record "strap $strap"
}
close $record
puts "views: keep-out [microns {*}$keepout_box], $cells cells over it"
