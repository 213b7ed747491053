# the nets that release 2.2 routed anew, over the macros and the spare cells that it used
# environment: PICTURE_DEF, PICTURE_NETS (a net first on each line), PICTURE_PNG
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set changed [lmap line [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {lindex $line 0}]
set shown 0
foreach net [$block getNets] {
  if {[$net getName] in $changed} {
    incr shown
    continue
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$shown != [llength $changed]} {
  error "[expr {[llength $changed] - $shown}] of the changed nets are not in $::env(PICTURE_DEF)"
}

# cells that the changed nets reach stay, the rest go
set kept {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "changed nets: $shown"
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} $::env(PICTURE_PNG)
