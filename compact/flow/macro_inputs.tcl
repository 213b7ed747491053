# release 3.1: the data, address and enable inputs of the ten macros, whose hold is repaired on the
# routed extraction alone (doc/plan.rst, section "Compact outline (release 3.1)"). Before routing,
# the tree's estimate clocks the gated branches of posterior macros 5 to 7 tens of ps later than
# extraction does, so a repair there pads these inputs far beyond what the routed layout needs.

proc macro_data_inputs {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  if {[llength $macros] != 10} {
    error "macro inputs: [llength $macros] macros found, expected 10"
  }
  set pins {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "macro inputs: no data inputs found"
  }
  return $pins
}

# the worst hold slack at the given pins, from the timer's paths to them
proc worst_hold_at {pins} {
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {![llength $paths]} {
    error "macro inputs: no hold path reaches them"
  }
  return [get_property [lindex $paths 0] slack]
}

# reports the worst hold at the macro inputs on the stage's estimate into FILE, then takes those
# inputs out of this session's hold repair and hold figures; the SDC files are left as they are
proc defer_macro_input_hold {file} {
  set pins [macro_data_inputs]
  set stream [open $file w]
  puts $stream "macro_inputs [llength $pins]"
  puts $stream "macro_input_hold_wns [format %.1f [worst_hold_at $pins]]"
  close $stream
  report_checks -path_delay min -to $pins -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  set_false_path -hold -to $pins
}
