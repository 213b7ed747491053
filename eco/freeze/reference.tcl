# the reference netlist of 2.2: 2.1's synthesized netlist with the same edits as the layout
source flow/platform.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(FREEZE_START_NETLIST)
link_design sdfec

set freeze_session netlist
source eco/freeze/apply.tcl
source $::env(FREEZE_EDITS)

write_verilog $::env(FREEZE_NETLIST)
