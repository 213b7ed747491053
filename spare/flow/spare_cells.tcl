# spare cells for a metal-only fix (release 2.1), placed after the first global placement
#
# A cluster can build a 2:1 multiplexer, a small AND-OR term, an XOR and one register bit. Its
# gates are x1 sizes with their inputs tied low through the cluster's tie cell and their outputs
# unconnected; its scan flop has D tied low, its clock on the root of the clock that the nearest
# register uses, and SI, SE and QN left to the scan stitch that follows. Clusters go
#   - one at the centre (medoid) of each lane's registers and clock gates (SLVT, where the worst
#     paths of the grade lie),
#   - one at mid-height in each channel between neighbouring posterior macros narrower than the grid,
#   - one at each chosen point of a square grid over the other registers, until every register
#     lies within the reach of a cluster.
# Each cluster takes two rows on free sites, outside the macros, their halos and the taps, and is
# held there (FIRM) before the timing-driven placement, with dont_touch on its gates, tie cell and
# tie net. The flop stays free for the clock tree builder, which does not take a dont_touch sink.
#
# Settings: SPARE_PREFIX, SPARE_GRID, SPARE_REACH and SPARE_SEARCH (um), SPARE_LIST (file) and
# SPARE_TRIAL (folder), and the flow's MACRO_HALO and LAYOUT (the layout tool's command).

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set prefix $::env(SPARE_PREFIX)
set grid_pitch [expr {round($::env(SPARE_GRID) * $units)}]
set reach [expr {round($::env(SPARE_REACH) * $units)}]
set search [expr {round($::env(SPARE_SEARCH) * $units)}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]

# contents of a cluster, bottom row and top row, west to east
set cluster_rows {
  {TIELOx1 SDFHx1 XOR2x1 BUFx2 INVx2}
  {NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 INVx2}
}

proc master_of {base flavour} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cells: no master ${base}_ASAP7_75t_$flavour"
  }
  return $master
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows by height: the free sites of each row line, after the fixed cells (taps, macros) and a
# halo round each macro are taken out
set row_height 0
set site_width 0
set core [$block getCoreArea]
set site_origin [$core xMin]
set lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict lappend lines [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
if {![dict size $lines]} {
  error "spare cells: the block has no rows"
}

set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set grow 0
  if {[[$inst getMaster] isBlock]} {
    set grow $halo
    lappend macros $inst
  }
  set x0 [expr {[$box xMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  dict for {y segments} $lines {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend blocked $y [list $x0 $x1]
    }
  }
}
if {![llength $macros]} {
  error "spare cells: no macros found"
}

# free intervals of a row line: its segments less the blocked intervals
proc subtract {segments cuts} {
  set free {}
  foreach segment [lsort -integer -index 0 $segments] {
    set pieces [list $segment]
    foreach cut $cuts {
      set next {}
      foreach piece $pieces {
        lassign $piece lo hi
        lassign $cut a b
        if {$b <= $lo || $a >= $hi} {
          lappend next $piece
          continue
        }
        if {$a > $lo} {
          lappend next [list $lo $a]
        }
        if {$b < $hi} {
          lappend next [list $b $hi]
        }
      }
      set pieces $next
    }
    lappend free {*}$pieces
  }
  return [lsort -integer -index 0 $free]
}

set free {}
dict for {y segments} $lines {
  set cuts {}
  if {[dict exists $blocked $y]} {
    set cuts [dict get $blocked $y]
  }
  dict set free $y [subtract $segments $cuts]
}

proc intersect {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend both [list $lo $hi]
      }
    }
  }
  return $both
}

# widest row of a cluster, in sites
set cluster_width 0
foreach names $cluster_rows {
  set width 0
  foreach base $names {
    incr width [[master_of $base R] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# the free place for a cluster of two rows whose centre lies nearest to (x, y)
proc find_place {x y} {
  global free row_height site_width site_origin cluster_width search
  set best {}
  set best_distance inf
  dict for {line intervals} $free {
    set upper [expr {$line + $row_height}]
    if {abs($upper - $y) > $search || ![dict exists $free $upper]} {
      continue
    }
    foreach interval [intersect $intervals [dict get $free $upper]] {
      lassign $interval lo hi
      set left [expr {$x - $cluster_width / 2}]
      set left [expr {max($lo, min($left, $hi - $cluster_width))}]
      set left [expr {$site_origin + int(ceil(double($left - $site_origin) / $site_width)) * $site_width}]
      if {$left + $cluster_width > $hi} {
        continue
      }
      set distance [expr {hypot($left + $cluster_width / 2.0 - $x, $upper - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $line]
      }
    }
  }
  if {$best eq ""} {
    error "spare cells: no free place within [expr {$search / 1000.0}] um of $x $y"
  }
  return $best
}

proc take {line lo hi} {
  global free
  dict set free $line [subtract [dict get $free $line] [list [list $lo $hi]]]
}

# the clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  error "spare cells: no clock port behind [$inst getName]"
}

# The registers move far between the first placement, which spreads the lanes over the whole of
# each wing, and the timing-driven one, which draws them to the spine (lane centres by up to 30 um).
# Their places are therefore taken from a trial of the timing-driven placement, run by
# flow/spare_trial.tcl on a copy of this database in a session of its own, so that its repairs
# stay out of this one and the flow's own timing-driven placement starts where it would without
# spares.
set trial_db $::env(SPARE_TRIAL)/start.odb
set trial_places $::env(SPARE_TRIAL)/places.txt
file mkdir $::env(SPARE_TRIAL)
file delete -force $trial_places
write_db $trial_db
exec -ignorestderr env TRIAL_DB=$trial_db TRIAL_PLACES=$trial_places {*}$::env(LAYOUT) flow/spare_trial.tcl \
  > $::env(SPARE_TRIAL)/trial.log 2>@1
set places {}
set stream [open $trial_places]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    error "spare cells: unreadable line in $trial_places: $line"
  }
  lassign $line name x y
  dict set places $name [list $x $y]
}
close $stream

# functional registers, and the lanes' registers and clock gates, at their trial places
set registers {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {SDFH*} $master] && ![regexp {^gen_lane\[\d+\]\.} $name]} {
    continue
  }
  if {![dict exists $places $name]} {
    error "spare cells: the trial placement has no place for $name"
  }
  set place [dict get $places $name]
  if {[string match {SDFH*} $master]} {
    lappend registers [list {*}$place $inst]
  }
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    dict lappend lanes $lane $place
  }
}
if {![llength $registers] || [dict size $lanes] != 64} {
  error "spare cells: [llength $registers] registers and [dict size $lanes] lanes found"
}

set clusters {}
proc nearest_register {x y} {
  global registers
  set best ""
  set best_distance inf
  foreach register $registers {
    lassign $register rx ry inst
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# one cluster: its cells on two rows at the free place nearest (x, y)
proc add_cluster {label x y flavour} {
  global block prefix cluster_rows row_height orients cluster_width clusters
  lassign [find_place $x $y] left line
  set port [clock_port [nearest_register $x $y]]
  set tie_net [odb::dbNet_create $block ${prefix}${label}_tie]
  set index 0
  set cells {}
  foreach names $cluster_rows row_line [list $line [expr {$line + $row_height}]] {
    set cursor $left
    foreach base $names {
      set master [master_of $base $flavour]
      set inst [odb::dbInst_create $block $master [format %s%s_%02d $prefix $label $index]]
      incr index
      $inst setOrient [dict get $orients $row_line]
      $inst setLocation $cursor $row_line
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        if {$base eq "TIELOx1" && $pin eq "L"} {
          [$inst findITerm $pin] connect $tie_net
        } elseif {$base eq "SDFHx1"} {
          if {$pin eq "D"} {
            [$inst findITerm $pin] connect $tie_net
          } elseif {$pin eq "CLK"} {
            [$inst findITerm $pin] connect [$port getNet]
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      if {$base ne "SDFHx1"} {
        $inst setDoNotTouch 1
      }
      lappend cells [list $inst $base [$port getName]]
      set cursor [expr {$cursor + [$master getWidth]}]
    }
    take $row_line $left [expr {$left + $cluster_width}]
  }
  $tie_net setDoNotTouch 1
  lappend clusters [list $label [expr {$left + $cluster_width / 2}] [expr {$line + $row_height}] $cells]
}

proc reached {x y} {
  global clusters reach
  foreach cluster $clusters {
    if {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# one at the centre of each lane's registers and clock gates. A lane's cells lie in clumps (its
# old, new and staged values and their clock gates), between which the mean can fall on none of
# them, so the centre is the medoid: the cell with the least summed distance to the lane's others.
foreach lane [lsort -integer [dict keys $lanes]] {
  set points [dict get $lanes $lane]
  set best_sum inf
  foreach point $points {
    set sum 0.0
    foreach other $points {
      set sum [expr {$sum + hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1])}]
    }
    if {$sum < $best_sum} {
      set best_sum $sum
      set centre $point
    }
  }
  add_cluster [format lane%02d $lane] {*}$centre SL
}

# one in each channel between neighbouring posterior macros that is narrower than the grid
set posteriors {}
foreach inst $macros {
  if {[string match {gen_post*} [string map {\\ {}} [$inst getName]]]} {
    lappend posteriors [list [[$inst getBBox] xMin] $inst]
  }
}
set posteriors [lsort -integer -index 0 $posteriors]
set channel 0
foreach west [lrange $posteriors 0 end-1] east [lrange $posteriors 1 end] {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  set gap [expr {[$east_box xMin] - [$west_box xMax] - 2 * $halo}]
  if {$gap < $cluster_width || $gap >= $grid_pitch} {
    continue
  }
  set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
  set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
  add_cluster [format channel%d $channel] $x $y R
  incr channel
}

# the grid: points on a square lattice take clusters, the one that reaches the most registers no
# cluster reaches yet first, until every register is reached or no point reaches one more
proc unreached_registers {} {
  global registers
  set left {}
  foreach register $registers {
    if {![reached {*}[lrange $register 0 1]]} {
      lappend left $register
    }
  }
  return $left
}

set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $grid_pitch))}]
set layers [expr {int(ceil(double([$core yMax] - [$core yMin]) / $grid_pitch))}]
set x_start [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $grid_pitch) / 2}]
set y_start [expr {([$core yMin] + [$core yMax] - ($layers - 1) * $grid_pitch) / 2}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set layer 0} {$layer < $layers} {incr layer} {
    lappend points [list [expr {$x_start + $column * $grid_pitch}] [expr {$y_start + $layer * $grid_pitch}]]
  }
}
set grid_count 0
set left [unreached_registers]
while {[llength $left] && [llength $points]} {
  set best -1
  set best_count 0
  foreach point $points index [lsearch -all $points *] {
    set count 0
    foreach register $left {
      if {hypot([lindex $register 0] - [lindex $point 0], [lindex $register 1] - [lindex $point 1]) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
  }
  if {$best < 0} {
    break
  }
  add_cluster [format grid%03d $grid_count] {*}[lindex $points $best] R
  set points [lreplace $points $best $best]
  incr grid_count
  set left [unreached_registers]
}
puts "spare cells: [llength $left] registers beyond [expr {$reach / double($units)}] um of a cluster at this placement"

# the list that the checks compare with the final database
set stream [open $::env(SPARE_LIST) w]
puts $stream "# cluster instance master x_um y_um orient clock"
set cell_count 0
set area 0
foreach cluster $clusters {
  foreach cell [lindex $cluster 3] {
    lassign $cell inst base clock
    set box [$inst getBBox]
    puts $stream [format "%s %s %s %.3f %.3f %s %s" [lindex $cluster 0] [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient] $clock]
    incr cell_count
    set area [expr {$area + ([$box dx] / double($units)) * ([$box dy] / double($units))}]
  }
}
close $stream
puts [format "spare cells: %d clusters (%d lanes, %d channels, %d grid), %d cells, %.1f um2" \
  [llength $clusters] [dict size $lanes] $channel $grid_count $cell_count $area]
