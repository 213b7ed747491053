# one corner a session, since with two loaded the fast corner takes some of the slow delays
set corners [dict get {SS {slow SS} FF {fast FF}} $::env(CLOCKS_CORNER)]
source flow/corners.tcl
source flow/clock_tools.tcl
set_thread_count 4

read_db $::env(CLOCKS_DB)
read_sdc constraints/sdfec_func.sdc
if {[info exists ::env(CLOCKS_SPEF)] && $::env(CLOCKS_SPEF) ne ""} {
  foreach {corner name} $corners {
    read_spef -corner $corner $::env(CLOCKS_SPEF)
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc

# the cells between clk's tree and each macro clock pin, and the pin's arrival against the mean
# register of clk
set block [ord::get_db_block]
set stream [open $::env(CLOCKS_OUT) w]
puts $stream [join {corner macro pin arrival_ps against_registers_ps stages} \t]
set pins 0
foreach {corner name} $corners {
  set mean [mean_register_arrival clk $corner]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      set stages [list [[[$driver getInst] getMaster] getName]]
      if {[string match {BUF*} [lindex $stages 0]]} {
        set upper [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        if {$upper ne "NULL" && [string match {ICG*} [[[$upper getInst] getMaster] getName]]} {
          set stages [linsert $stages 0 [[[$upper getInst] getMaster] getName]]
        }
      }
      set stages [lmap stage $stages {regsub {_ASAP7_75t_.} $stage {}}]
      set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner]
      puts $stream [join [list $name [$inst getName] [[$iterm getMTerm] getName] [format %.1f $arrival] \
        [format %.1f [expr {$arrival - $mean}]] [join $stages >]] \t]
      incr pins
    }
  }
}
close $stream
if {!$pins} {
  error "no macro clock pin found"
}
