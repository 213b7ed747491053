set process $::env(HANDOFF_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $process] $process]
source flow/corners.tcl
set_thread_count 4
set build $::env(FLOW_BUILD)
set handoff $build/handoff
set work $handoff/work

# the shift model reads the parasitics that the func session of its corner wrote
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
set view [dict get [list func $process shift shift_$process] $mode]

read_db $build/final/sdfec.odb
set ::clock_tree_built 1
read_sdc [dict get {func flow/handoff_model.sdc shift flow/handoff_model_shift.sdc} $mode]

# extraction as at sign-off: one rule file for every corner, vias at the kit's values
if {$mode eq "func"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/sdfec_$process.spef
}
read_spef $handoff/sdfec_$process.spef

write_timing_model -cell_name sdfec -library_name sdfec_$view $work/sdfec_$view.lib

# slews of the clock tree tables that the model gives a clock pin
proc tree_slews {file pin} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set inside 0
  set template ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set inside [expr {$name eq $pin}]
    } elseif {$inside && [regexp {timing_type : min_clock_tree_path} $line]} {
      set template next
    } elseif {$template eq "next" && [regexp {cell_rise\((\w+)\)} $line -> template]} {
      break
    }
  }
  set found 0
  foreach line $lines {
    if {[regexp "lu_table_template\\($template\\)" $line]} {
      set found 1
    } elseif {$found && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      return [split $index ,]
    }
  }
  error "no clock tree table for $pin in $file"
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# paths through the full adder's carry-to-sum arc
# the model writer does not follow an arc from one output of a cell to another, so it leaves out
# every path through FAx1's CON to SN. Each port is timed with and without those arcs, and the
# difference goes into the port's arcs of the model.
proc port_times {ports properties} {
  lmap port $ports { lmap property $properties { get_property $port $property } }
}
set input_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set output_properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
set model_inputs [all_inputs -no_clocks]
set model_outputs [all_outputs]
set adders [get_cells -quiet -filter "ref_name =~ FAx1*"]
set full_inputs [port_times $model_inputs $input_properties]
set full_outputs [port_times $model_outputs $output_properties]
if {[llength $adders]} {
  set_disable_timing -from CON -to SN $adders
}
set seen_inputs [port_times $model_inputs $input_properties]
set seen_outputs [port_times $model_outputs $output_properties]
if {[llength $adders]} {
  unset_disable_timing -from CON -to SN $adders
}
set stream [open $work/missed_$view.txt w]
puts $stream "adders [llength $adders]"
foreach port $model_inputs full $full_inputs seen $seen_inputs {
  foreach property $input_properties with $full without $seen {
    if {[timed $with] && ![timed $without]} {
      puts $stream "input [get_full_name $port] $property none"
    } elseif {[timed $with] && $without - $with > 0.005} {
      puts $stream [format "input %s %s %.4f" [get_full_name $port] $property [expr {$without - $with}]]
    }
  }
}
foreach port $model_outputs full $full_outputs seen $seen_outputs {
  foreach property $output_properties with $full without $seen {
    if {[timed $with] && ![timed $without]} {
      puts $stream "output [get_full_name $port] $property none"
    } elseif {[timed $with] && abs($with - $without) > 0.005} {
      puts $stream [format "output %s %s %.4f" [get_full_name $port] $property [expr {$with - $without}]]
    }
  }
}
close $stream

# port registers: the flops that the timed ports reach, or that drive the outputs
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[timed [get_property $port slack_max]] || [timed [get_property $port slack_min]]} {
    lappend timed_inputs $port
  }
}
set timed_outputs {}
foreach port [all_outputs] {
  if {[timed [get_property $port arrival_max]]} {
    lappend timed_outputs $port
  }
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_macro]} {
    dict set flops [get_full_name $cell] 1
  }
}
set port_pins {}
foreach pin [concat [get_fanout -from $timed_inputs -endpoints_only] [get_fanin -to $timed_outputs -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  set cell [get_property $pin instance]
  if {![dict exists $flops [get_full_name $cell]]} continue
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}

# the scan enable, held by case analysis in the shift model, timed from the pin to every pin
# that it reaches, for the top's budget between the last shift edge and capture
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set stream [open $work/scan_enable_$process.txt w]
  set period [sta::time_sta_ui [[get_clocks clk] period]]
  set endpoints [get_fanout -from [get_ports scan_en] -endpoints_only]
  set late {}
  set early {}
  set setup {}
  set hold {}
  foreach pin $endpoints {
    if {[get_property $pin is_port]} continue
    foreach {list property} {late arrival_max early arrival_min setup slack_max hold slack_min} {
      set time [get_property $pin $property]
      if {[timed $time]} {
        lappend $list [list $time [get_full_name $pin]]
      }
    }
  }
  if {![llength $late] || ![llength $setup]} {
    error "scan_en reaches no timed pin"
  }
  set farthest [lindex [lsort -real -index 0 -decreasing $late] 0]
  set nearest [lindex [lsort -real -index 0 $early] 0]
  set tightest [lindex [lsort -real -index 0 $setup] 0]
  set tightest_hold [lindex [lsort -real -index 0 $hold] 0]
  puts $stream [format "period %.1f" $period]
  puts $stream [format "pins %d" [llength $late]]
  puts $stream [format "farthest %.1f %s" {*}$farthest]
  puts $stream [format "nearest %.1f %s" {*}$nearest]
  puts $stream [format "setup %.1f %s" {*}$tightest]
  puts $stream [format "hold %.1f %s" {*}$tightest_hold]
  close $stream
  set_case_analysis 1 [get_ports scan_en]
}

# latency tables without derates, to the port registers and to every sink as the model has them
unset_timing_derate
set stream [open $work/latency_$view.txt w]
foreach clock {clk axi_clk} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set registers {}
  dict for {name pin} $port_pins {
    if {[dict exists $sinks $name]} {
      dict set registers $name $pin
    }
  }
  puts $stream "registers $clock [dict size $registers] [dict size $sinks] [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]"
  foreach slew [tree_slews $work/sdfec_$view.lib $clock] {
    set_input_transition $slew [get_ports $clock]
    foreach {set pins} [list port $registers all $sinks] {
      set times {}
      foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        lappend times [lmap pin [dict values $pins] {get_property $pin $property}]
      }
      lassign $times min_rise max_rise min_fall max_fall
      puts $stream [format "latency %s %s %s %.4f %.4f %.4f %.4f" $clock $set $slew \
        [tcl::mathfunc::min {*}$min_rise] [tcl::mathfunc::max {*}$max_rise] \
        [tcl::mathfunc::min {*}$min_fall] [tcl::mathfunc::max {*}$max_fall]]
    }
  }
  set_input_transition 0 [get_ports $clock]
}
close $stream
