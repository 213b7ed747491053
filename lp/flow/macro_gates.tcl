set gate_buffer [[ord::get_db] findMaster $::env(MACRO_GATE_BUFFER)]
if {$gate_buffer eq "NULL"} {
  error "macro gates: no master $::env(MACRO_GATE_BUFFER)"
}

# gated macro clock pins
# each memory clock pin is found from its macro, as a pin on the output of a clock gate
set gated_pins {}
foreach macro $macros {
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
  global free row_height site_width site_origin search
  set best {}
  set best_distance inf
  dict for {line intervals} $free {
    if {abs($line + $row_height / 2 - $y) > $search} {
      continue
    }
    foreach interval $intervals {
      lassign $interval lo hi
      set left [expr {max($lo, min($x - $width, $hi - $width))}]
      set left [expr {$site_origin + int(ceil(double($left - $site_origin) / $site_width)) * $site_width}]
      if {$left + $width > $hi} {
        continue
      }
      set distance [expr {abs($left + $width - $x) + abs($line + $row_height / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $line]
      }
    }
  }
  if {$best eq ""} {
    error "macro gates: no free run of [expr {$width / 1000.0}] um within [expr {$search / 1000.0}] um of $x $y"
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
  set target [expr {[[$macro getBBox] xMin] - $halo}]
  if {$pin_x > ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2} {
    set target [expr {[[$macro getBBox] xMax] + $halo + $width}]
  }
  lassign [find_run $target $pin_y $width] left line
  set orient [dict get $orients $line]
  $gate setOrient $orient
  $gate setLocation $left $line
  $gate setPlacementStatus FIRM
  $buffer setOrient $orient
  $buffer setLocation [expr {$left + $gate_width}] $line
  $buffer setPlacementStatus FIRM
  take $line $left [expr {$left + $width}]
  set_dont_touch [get_cells [list [$gate getName] [$buffer getName]]]

  puts $report [format "%s %s %s %s %.3f %.3f %.3f" [$macro getName] $pin_name [$gate getName] [$buffer getName] \
    [expr {double($left) / $units}] [expr {double($line) / $units}] \
    [expr {(abs($left + $width - $pin_x) + abs($line + $row_height / 2 - $pin_y)) / double($units)}]]
}
close $report
puts "macro gates: [expr {[llength $gated_pins] / 2}] gated macro clock pins, each gate and buffer beside its pin"
