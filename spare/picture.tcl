# the spare clusters of release 2.1 alone, with the macros, in the outline of the final layout
# environment: PICTURE_DEF, PICTURE_PNG, PICTURE_RESOLUTION (um a pixel), SPARE_PREFIX
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    incr spares
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {!$spares} {
  error "no spare cells in $::env(PICTURE_DEF)"
}
puts "spare cells: $spares"
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
