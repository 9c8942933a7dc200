set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set images $::env(IMAGES)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
# whole block, with cells drawn and as a small density picture
save_image -resolution 0.15 -display_option {Nets/* false} $images/place.png
save_image -resolution 0.35 -display_option {Nets/* false} -display_option {{Heat Maps/Placement Density} true} $images/place_small.png

# placement density of the west region, up to the first bank
set first_macro [expr {1e9}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set first_macro [expr {min($first_macro, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
save_image -area [list 0 0 [expr {$first_macro + 10}] [expr {[$die dy] / double($dbu)}]] -resolution 0.1 \
  -display_option {{Heat Maps/Placement Density} true} $images/west_density.png
