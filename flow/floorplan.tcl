source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth/sdfec.v
link_design sdfec
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl

# outline
source $build/floorplan/outline.tcl
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan/sdfec.odb
write_def $build/floorplan/sdfec.def
