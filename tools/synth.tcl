lassign $argv top file_list sdc_file netlist stages_dir reports_dir threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner, LVT first so that flops and clock buffers come from it
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# the macro view is in ns, so it comes after the first library sets ps
lappend libraries $lib_dir/fakeram_256x64.lib

set_thread_count $threads
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x64.lef

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $channel
read_rtl -top $top {*}$sources

# registers stay one for one with the RTL, for the sign-off checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

file mkdir $stages_dir $reports_dir
synthesize -stages $stages_dir

report_results > $reports_dir/synth_results.txt
report_cell_usage -flat > $reports_dir/synth_cells.txt
report_checks -path_count 20 > $reports_dir/synth_paths.txt
write_netlist $netlist
