# release 3.1: wires that cross the check memory's column on the global route, against the tracks
# of each horizontal layer there (doc/plan.rst, section "Compact outline (release 3.1)").
# A net counts once a layer where one of its route guides on that layer spans the column's middle.
# The tracks are those of the die's height at that x, less those over the memory on the layers that
# it blocks, and less none for the supply straps, so the share is a lower bound.
source flow/platform.tcl
read_db $::env(COLUMN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]

set memory [$block findInst u_check.u_macro]
if {$memory eq "NULL"} {
  error "column usage: no check memory in $::env(COLUMN_DB)"
}
set box [$memory getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
set die [$block getDieArea]

# layers that the memory's abstract blocks
set blocked {}
foreach obstruction [[$memory getMaster] getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL"} {
    lappend blocked [$layer getName]
  }
}

set out [open $::env(COLUMN_OUT) w]
puts $out "layer\tnets\ttracks\tshare"
set total_nets 0
set total_tracks 0
foreach name {M2 M4 M6} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y < [$die yMin] || $y > [$die yMax]} {
      continue
    }
    if {$name in $blocked && $y >= [$box yMin] && $y <= [$box yMax]} {
      continue
    }
    incr tracks
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne $name} {
        continue
      }
      set gbox [$guide getBox]
      if {[$gbox xMin] < $middle && [$gbox xMax] > $middle} {
        incr nets
        break
      }
    }
  }
  if {!$tracks} {
    error "column usage: no $name tracks in the column"
  }
  puts $out [format "%s\t%d\t%d\t%.1f%%" $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
  incr total_nets $nets
  incr total_tracks $tracks
}
puts $out [format "all\t%d\t%d\t%.1f%%" $total_nets $total_tracks [expr {100.0 * $total_nets / $total_tracks}]]
puts $out "column at x [format %.3f [expr {double($middle) / $units}]] um, memory blocks [join [lsort -unique $blocked] {, }]"
close $out
