# placement regions: chain registers at the west and east edges, check lanes in the wings
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set strip [expr {round($::env(CHAIN_STRIP) * $units)}]

set spine_left [$core xMax]
set spine_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_left [expr {min($spine_left, [[$inst getBBox] xMin] - $halo)}]
    set spine_right [expr {max($spine_right, [[$inst getBBox] xMax] + $halo)}]
  }
}

proc make_region {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lappend ::regions $region
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] registers"
}

set regions {}
set entry {}
set exit {}
set west {}
set east {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_chain.entry_*} $name]} {
    lappend entry $inst
  } elseif {[string match {u_chain.exit_*} $name]} {
    lappend exit $inst
  } elseif {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    if {$lane < 32} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
}
if {![llength $entry] || ![llength $exit] || ![llength $west] || ![llength $east]} {
  error "chain or lane registers not found"
}

# the chain registers stand at equal distances from the clock pin at the middle of the south edge
set chain_height [expr {round($::env(CHAIN_HEIGHT) * $units / 2)}]
make_region chain_entry [list $core_left [expr {$middle_y - $chain_height}] [expr {$core_left + $strip}] [expr {$middle_y + $chain_height}]] $entry
make_region chain_exit [list [expr {$core_right - $strip}] [expr {$middle_y - $chain_height}] $core_right [expr {$middle_y + $chain_height}]] $exit
make_region lanes_west [list [expr {$core_left + $strip}] [$core yMin] $spine_left [$core yMax]] $west
make_region lanes_east [list $spine_right [$core yMin] [expr {$core_right - $strip}] [$core yMax]] $east
