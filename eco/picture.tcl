# the cells of the patch alone, with the macros, in the outline of the 1.1 layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set patch 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_* [$inst getName]] || [string match {u_axi.last_status*} [$inst getName]]} {
    incr patch
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "patch cells: $patch"
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
