set block [ord::get_db_block]
set units [$block getDefUnits]
set gate_halo [expr {round($::env(MACRO_HALO) * $units)}]
set gate_search [expr {round($::env(SPARE_SEARCH) * $units)}]
set gate_buffer [[ord::get_db] findMaster $::env(MACRO_GATE_BUFFER)]
if {$gate_buffer eq "NULL"} {
  error "macro gates: no master $::env(MACRO_GATE_BUFFER)"
}

# free sites
# the free sites of each row line, after the fixed cells (taps, macros) and a halo round each
# macro are taken out; the spare step, which follows, then sees gates and buffers as fixed cells
set gate_row_height 0
set gate_site_width 0
set gate_site_origin [[$block getCoreArea] xMin]
set gate_lines {}
set gate_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set gate_row_height [[$row getSite] getHeight]
  set gate_site_width [[$row getSite] getWidth]
  dict lappend gate_lines [$box yMin] [list [$box xMin] [$box xMax]]
  dict set gate_orients [$box yMin] [$row getOrient]
}
set gate_macros {}
set gate_cuts {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set grow 0
  if {[[$inst getMaster] isBlock]} {
    set grow $gate_halo
    lappend gate_macros $inst
  }
  set y0 [expr {[$box yMin] - $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  dict for {y segments} $gate_lines {
    if {$y < $y1 && $y + $gate_row_height > $y0} {
      dict lappend gate_cuts $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
    }
  }
}
if {![llength $gate_macros]} {
  error "macro gates: no macros found"
}

proc gate_subtract {segments cuts} {
  set pieces [lsort -integer -index 0 $segments]
  foreach cut $cuts {
    lassign $cut a b
    set next {}
    foreach piece $pieces {
      lassign $piece lo hi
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
  return $pieces
}

set gate_free {}
dict for {y segments} $gate_lines {
  set cuts {}
  if {[dict exists $gate_cuts $y]} {
    set cuts [dict get $gate_cuts $y]
  }
  dict set gate_free $y [gate_subtract $segments $cuts]
}

# gated macro clock pins
# each memory clock pin is found from its macro, as a pin on the output of a clock gate
set gated_pins {}
foreach macro $gate_macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
      lappend gated_pins $iterm [$driver getInst]
    }
  }
}
if {![llength $gated_pins]} {
  error "macro gates: no macro clock pin behind a clock gate"
}

# a free run of sites on one row line nearest (x, y), west of x where the row allows
proc find_run {x y width} {
  global gate_free gate_row_height gate_site_width gate_site_origin gate_search
  set best {}
  set best_distance inf
  dict for {line intervals} $gate_free {
    if {abs($line + $gate_row_height / 2 - $y) > $gate_search} {
      continue
    }
    foreach interval $intervals {
      lassign $interval lo hi
      set left [expr {max($lo, min($x - $width, $hi - $width))}]
      set left [expr {$gate_site_origin + int(ceil(double($left - $gate_site_origin) / $gate_site_width)) * $gate_site_width}]
      if {$left + $width > $hi} {
        continue
      }
      set distance [expr {abs($left + $width - $x) + abs($line + $gate_row_height / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $line]
      }
    }
  }
  if {$best eq ""} {
    error "macro gates: no free run of [expr {$width / 1000.0}] um within [expr {$gate_search / 1000.0}] um of $x $y"
  }
  return $best
}

# gate and buffer
# the gate drives the pin through a clock buffer, because its fixed x1 output cannot drive 25 fF
# within the macros' transition limit. Both sit in one row beside the pin, buffer nearest, and are
# held there (FIRM) with dont_touch, so that repair and the clock tree builder leave them alone.
set report [open $build/global/macro_gates.txt w]
foreach {iterm gate} $gated_pins {
  set macro [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [insert_buffer -buffer_cell $::env(MACRO_GATE_BUFFER) -load_pins [get_pins [$macro getName]/$pin_name] \
    -buffer_name macro_gate_buffer -net_name macro_gate_clock]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]

  set gate_width [[$gate getMaster] getWidth]
  set width [expr {$gate_width + [$gate_buffer getWidth]}]
  set target [expr {[[$macro getBBox] xMin] - $gate_halo}]
  if {$pin_x > ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2} {
    set target [expr {[[$macro getBBox] xMax] + $gate_halo + $width}]
  }
  lassign [find_run $target $pin_y $width] left line
  set orient [dict get $gate_orients $line]
  $gate setOrient $orient
  $gate setLocation $left $line
  $gate setPlacementStatus FIRM
  $buffer setOrient $orient
  $buffer setLocation [expr {$left + $gate_width}] $line
  $buffer setPlacementStatus FIRM
  dict set gate_free $line [gate_subtract [dict get $gate_free $line] [list [list $left [expr {$left + $width}]]]]
  set_dont_touch [get_cells [list [$gate getName] [$buffer getName]]]

  puts $report [format "%s %s %s %s %.3f %.3f %.3f" [$macro getName] $pin_name [$gate getName] [$buffer getName] \
    [expr {double($left) / $units}] [expr {double($line) / $units}] \
    [expr {(abs($left + $width - $pin_x) + abs($line + $gate_row_height / 2 - $pin_y)) / double($units)}]]
}
close $report
puts "macro gates: [expr {[llength $gated_pins] / 2}] gated macro clock pins, each gate and buffer beside its pin"
