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
read_spef $build/final.spef

write_timing_model -library_name pdec_[string tolower $tag] -cell_name pdec $views/pdec_[string tolower $tag].lib

# layout abstract, netlist, parasitics and constraints once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pdec.lef
  file copy -force $build/final.v $views/pdec.v
  file copy -force $build/final.spef $views/pdec.spef
  file copy -force $build/final.sdc $views/pdec.sdc
}
