source flow/platform.tcl
set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)
set failures {}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints: every line runs and matches something
set sdc_file constraints/sdfec_$mode.sdc
tee -quiet -variable messages [list read_sdc $sdc_file]
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc $mode: $line"
  }
}

# every endpoint constrained
tee -quiet -variable messages {
  check_setup -verbose
}
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    lappend failures "check_setup $mode: $line"
  }
}

if {$mode eq "func"} {
  # macros: fixed, inside the core, on the manufacturing grid, R0 or MY, apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid at $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros $name and $other_name overlap"
      }
    }
    lappend macros [list $name $box]
  }
  if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, not 10"
  }

  # supplies: every supply pin on a net of its own kind
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 20} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open > 20} {
    lappend failures "[expr {$open - 20}] more supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "grid $net: $message"
    }
  }
}

set stream [open $report w]
foreach failure $failures {
  puts $stream $failure
}
close $stream
if {[llength $failures]} {
  puts "checks $mode failed: [llength $failures] faults, see $report"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts "checks $mode passed"
