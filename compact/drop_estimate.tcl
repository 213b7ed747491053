# release 3.1: static drop of an outline trial at global route, for comparing outlines and M8 plans.
# The top's M8 straps of each net run at DROP_FIRST_<net> + k DROP_PITCH um and feed the block's M7
# straps of that net where they cross them. Cell power is the timer's at TT with its default
# activity, so the figures compare layouts; they are not the sign-off's workload drop.
set corners {typical TT}
source flow/corners.tcl
read_db $::env(DROP_DB)
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set pitch $::env(DROP_PITCH)
set volts {VDD 0.7 VSS 0.0}

set out [open $::env(DROP_OUT) w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
          [expr {double([$wire yMin]) / $units}] [expr {double([$wire yMax]) / $units}]]
      }
    }
  }
  if {![llength $straps]} {
    error "drop estimate: no M7 straps on $net_name"
  }
  set sources [file rootname $::env(DROP_OUT)]_$net_name.vsrc
  set stream [open $sources w]
  set count 0
  for {set y $::env(DROP_FIRST_$net_name)} {$y < [$die yMax] / double($units)} {set y [expr {$y + $pitch}]} {
    foreach strap $straps {
      lassign $strap x low high
      if {$y >= $low && $y <= $high} {
        puts $stream [format "%.3f, %.3f, 0.5, %s" $x $y [dict get $volts $net_name]]
        incr count
      }
    }
  }
  close $stream
  if {!$count} {
    error "drop estimate: no M8 strap of $net_name crosses its M7 straps"
  }
  tee -quiet -variable report [list analyze_power_grid -net $net_name -corner typical -vsrc $sources]
  if {![regexp -line {Worstcase IR drop\s*:\s*([-\d.eE+]+)\s*V} $report -> drop]} {
    puts $report
    error "drop estimate: no worst drop in the report of $net_name"
  }
  regexp -line {Total power\s*:\s*(\S+)} $report -> power
  puts $out [format "%s %d sources, power %s W, worst drop %.2f mV, %.2f%% of 0.7 V" $net_name $count $power [expr {1000 * $drop}] \
    [expr {100 * $drop / 0.7}]]
}
close $out
