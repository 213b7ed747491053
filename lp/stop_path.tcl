# setup at SS alone; the synthesized netlist is timed without wires or clock tree
set corners {slow SS}
source flow/corners.tcl
set_thread_count 4

set stage $::env(STOP_STAGE)
switch $stage {
  synth {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
      read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(STOP_SOURCE)
    link_design sdfec
    read_sdc constraints/sdfec_func.sdc
  }
  place {
    read_db $::env(STOP_SOURCE)
    read_sdc constraints/sdfec_func.sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
    estimate_parasitics -placement
  }
  final {
    read_db $::env(STOP_SOURCE)
    read_spef $::env(STOP_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/sdfec_func.sdc
  }
  default {
    error "unknown stage $stage"
  }
}

# cells between the launching register and the pin, their delay, that of the wires, and the hold buffers among them
proc levels {end} {
  set points [get_property $end points]
  set previous [get_property [lindex $points 0] arrival]
  set cells 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
      incr cells
      if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        incr buffers
      }
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  list $cells [format %.1f $cell_delay] [format %.1f $wire_delay] $buffers
}

set stream [open $::env(STOP_OUT) w]
puts $stream [join {section stage item pin slack_ps startpoint levels cell_ps wire_ps hold_buffers master fanout slew_ps delay_ps
  arrival_ps x_um y_um} \t]

# worst path to each posterior macro's read enable and read address
set worst ""
foreach macro [lsort -dictionary [lmap cell [get_cells -quiet {gen_post*.u_post.u_macro}] {get_full_name $cell}]] {
  foreach {label pattern} {ren_in ren_in raddr_in raddr_in*} {
    set pins [get_pins -quiet $macro/$pattern]
    if {![llength $pins]} {
      error "$macro has no $pattern"
    }
    set end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    if {$end eq ""} {
      error "no timed path to $macro/$pattern"
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
    puts $stream [join [concat end $stage $macro $label [format %.1f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [levels $end] - - - - - - -] \t]
  }
}

# the worst of them point by point
set block [ord::get_db_block]
set points [get_property $worst points]
set previous [get_property [lindex $points 0] arrival]
set index 0
foreach point $points {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set name [get_full_name $pin]
  set master -
  set fanout -
  set x -
  set y -
  if {![get_property $pin is_port]} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin direction] eq "output"} {
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set x [format %.1f [expr {$x / double([$block getDefUnits])}]]
      set y [format %.1f [expr {$y / double([$block getDefUnits])}]]
    }
  }
  puts $stream [join [list point $stage $index $name [format %.1f [get_property $worst slack]] - - - - - $master $fanout \
    [format %.1f [get_property $pin slew_max]] [format %.1f [expr {$arrival - $previous}]] [format %.1f $arrival] $x $y] \t]
  set previous $arrival
  incr index
}
close $stream

report_checks -path_delay max -to [get_property $worst endpoint] -fields {input_pin slew cap fanout} \
  -digits 1 > $::env(STOP_REPORT)
puts "stop path at $stage: [format %.1f [get_property $worst slack]] ps to [get_full_name [get_property $worst endpoint]]"
