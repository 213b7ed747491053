set process $::env(LIBERTY_PROCESS)
set corners [list $::env(LIBERTY_CORNER) $process]
source flow/corners.tcl
set_thread_count $::env(LIBERTY_THREADS)
set side $::env(LIBERTY_SIDE)

if {$side eq "flat"} {
  read_verilog $::env(LIBERTY_NETLIST)
  link_design sdfec
  read_spef $::env(LIBERTY_SPEF)
} else {
  read_liberty -corner $::env(LIBERTY_CORNER) $::env(LIBERTY_VIEW)
  read_verilog $::env(LIBERTY_WRAPPER)
  if {![link_design -no_black_boxes sdfec_wrapper]} {
    error "the wrapper does not link to the Liberty cell"
  }
}

# budgets' clocks, drivers, loads and derates, with ideal edges at the clock ports
set ::clock_tree_built 0
read_sdc constraints/sdfec_$::env(LIBERTY_MODE).sdc
set_propagated_clock [all_clocks]

# the reset bound ignores clock latency, which a Liberty check cannot, so both sides time the
# resets against their clocks
unset_path_exceptions -setup -from [get_ports {rst_n axi_rst_n}]

# zero input delays against the clock of each budget, all read before any is set, since each
# change times the design anew
set budgets [lmap port [all_inputs -no_clocks] { list $port [get_property $port clock_domains] }]
foreach budget $budgets {
  lassign $budget port clocks
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock {*}$add $port
    set add -add_delay
  }
}

set stream [open $::env(LIBERTY_REPORT) w]
foreach port [all_inputs -no_clocks] {
  puts $stream [list input [get_full_name $port] {*}[lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    get_property $port $property
  }]]
}
foreach port [all_outputs] {
  puts $stream [list output [get_full_name $port] {*}[lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property $port $property
  }]]
}

# clock latency without derates, which the model's tree tables leave out
unset_timing_derate
set clocks {clk axi_clk}
foreach clock $clocks {
  puts $stream [list edge $clock [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]]
}
if {$side eq "flat"} {
  proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
  }
  set inputs [lmap port [all_inputs -no_clocks] {
    if {![timed [get_property $port slack_max]] && ![timed [get_property $port slack_min]]} continue
    set port
  }]
  set outputs [lmap port [all_outputs] {
    if {![timed [get_property $port arrival_max]]} continue
    set port
  }]
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
      dict set flops [get_full_name $cell] 1
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    if {[dict exists $flops [get_full_name $cell]]} {
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach clock $clocks {
    set pins [lmap pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $registers [get_full_name $pin]]} continue
      set pin
    }]
    if {![llength $pins]} {
      error "no port registers on $clock"
    }
    set times [lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      lmap pin $pins { get_property $pin $property }
    }]
    lassign $times min_rise max_rise min_fall max_fall
    puts $stream [list registers $clock [llength $pins] [tcl::mathfunc::min {*}$min_rise] [tcl::mathfunc::max {*}$max_rise] \
      [tcl::mathfunc::min {*}$min_fall] [tcl::mathfunc::max {*}$max_fall]]
  }
} else {
  foreach clock $clocks {
    set pin [get_pins u_sdfec/$clock]
    puts $stream [list pin $clock {*}[lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall
      slew_min_rise slew_max_rise slew_min_fall slew_max_fall} { get_property $pin $property }]]
  }
}
puts $stream end
close $stream
