source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/global/sdfec.odb
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl

# lane cells back on their own side
# The timing-driven placement of 3.1 draws some lane registers towards the shifters at the middle
# of the spine, and in the first layout one west lane register crossed the middle of the block. Each
# wing keeps its lanes on its own side of the column bus, so such a cell moves to 1 um short of the
# middle before legalization.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set room [$block getDefUnits]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^gen_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$lane < 32 && $centre > $middle} {
    $inst setLocation [expr {$middle - $room - [$box getDX]}] [$box yMin]
    incr moved
  } elseif {$lane >= 32 && $centre < $middle} {
    $inst setLocation [expr {$middle + $room}] [$box yMin]
    incr moved
  }
}
puts "lane cells moved back to their own side: $moved"

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $build/place/sdfec.odb
write_def $build/place/sdfec.def
