# the frozen synthesized netlist with the patch, as the reference of the changed design
source flow/platform.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(ECO_START_NETLIST)
link_design sdfec

source $::env(ECO_PATCH)
source eco/patch.tcl
proc eco_flop_master {master} {
  return $master
}
eco_apply [ord::get_db_block]

write_verilog $::env(ECO_NETLIST)
