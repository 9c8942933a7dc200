set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
set images $::env(IMAGES)

# routed block, without the grid and fillers, at two sizes
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false}}
save_image -resolution 0.25 {*}$options $images/layout.png
save_image -width 640 {*}$options $images/layout_small.png
