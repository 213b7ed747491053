# the fast corner alone in a session, because two loaded corners share some of their delays
set corner_name [dict get {SS slow FF fast} $::env(HOLD_CORNER)]
set corners [list $corner_name $::env(HOLD_CORNER)]
source flow/corners.tcl
set_thread_count 4

# an extraction, or the estimate that a flow stage repaired on
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
if {$::env(HOLD_SPEF) ne ""} {
  read_spef -corner $corner_name $::env(HOLD_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -$::env(HOLD_ESTIMATE)
}

# rising clock arrival of a pin as {early late} in ps
proc clock_window {pin} {
  tee -quiet -variable text [list report_arrival -scene $::corner_name -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# write data and the read side of the posterior macros; the write mask is tied
set data_pins {}
foreach pattern {wdata_in* waddr_in* wen_in raddr_in* ren_in} {
  set found [get_pins -quiet gen_post*.u_post.u_macro/$pattern]
  if {![llength $found]} {
    error "no posterior $pattern pin in $::env(HOLD_DB)"
  }
  lappend data_pins {*}$found
}

set columns {macro pin slack_ps startpoint launch_ps capture_ps clock_slew_ps crpr_ps hold_ps uncertainty_ps
  data_slew_ps clock_to_q_ps logic_ps wire_ps hold_buffer_ps hold_buffers common_pin launch_below_common_ps
  capture_below_common_ps hold_buffer_names}
set stream [open $::env(HOLD_OUT) w]
puts $stream [join $columns \t]

foreach pin $data_pins {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path to [get_full_name $pin]"
  }
  set end [lindex $paths 0]
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> macro bit

  # launch and capture clock paths, and the deepest pin they share
  set path_pins [[$end path] pins]
  set start [get_full_name [get_property $end startpoint]]
  set launch_index [expr {[lsearch -exact [lmap item $path_pins {get_full_name $item}] $start] + 1}]
  set launch_pins [lrange $path_pins $launch_index end]
  set launch_pin [lindex $launch_pins 0]
  set capture_pins [lmap item [[$end target_clk_path] pins] {get_full_name $item}]
  set common ""
  foreach item $launch_pins {
    if {[get_full_name $item] in $capture_pins} {
      set common $item
      break
    }
  }
  if {$common eq ""} {
    error "$name: launch and capture clock paths share no pin"
  }
  set launch [lindex [clock_window $launch_pin] 0]
  set capture [ps [$end target_clk_arrival]]
  lassign [clock_window $common] common_early common_late

  set crpr [ps [$end crpr]]
  set hold [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set uncertainty [format %.1f [expr {$required - $capture - $crpr - $hold}]]
  set clock_pin [lindex [[$end target_clk_path] pins] 0]

  # data path from the register output, the hold buffers apart
  set points [get_property $end points]
  set previous [get_property [lindex $points 0] arrival]
  set clock_to_q [expr {$previous - $launch}]
  set logic 0.0
  set wire 0.0
  set buffer_delay 0.0
  set buffers {}
  foreach point [lrange $points 1 end] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $point_pin direction] ne "output"} {
      set wire [expr {$wire + $step}]
    } elseif {[string match hold* [set cell [get_full_name [get_cells -of_objects $point_pin]]]]} {
      set buffer_delay [expr {$buffer_delay + $step}]
      lappend buffers $cell
    } else {
      set logic [expr {$logic + $step}]
    }
  }

  set row [list $macro $bit [format %.1f [get_property $end slack]] $start [format %.1f $launch] $capture \
    [format %.1f [get_property $clock_pin slew_max]] [format %.1f [expr {-$crpr}]] $hold $uncertainty \
    [format %.1f [get_property $pin slew_min]] [format %.1f $clock_to_q] [format %.1f $logic] [format %.1f $wire] \
    [format %.1f $buffer_delay] [llength $buffers] [get_full_name $common] [format %.1f [expr {$launch - $common_early}]] \
    [format %.1f [expr {$capture - $common_late}]] [expr {[llength $buffers] ? [join $buffers ,] : "-"}]]
  puts $stream [join $row \t]
}
close $stream

# one path in full, with the clock paths and the wire delays
report_checks -path_delay min -to [get_pins $::env(HOLD_DETAIL_PIN)] -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 1 > $::env(HOLD_DETAIL)
puts "hold paths: [llength $data_pins] posterior macro inputs at $::env(HOLD_CORNER), worst hold [format %.1f [worst_slack -min]] ps"
