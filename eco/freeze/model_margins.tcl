# the setup and hold margin of every input port against each clock, as the timer itself finds it
# on the final database, for eco/freeze/model_fix.py to compare with the timing model's checks.
#
# A model check is the worst, over the registers and clock gates that the port reaches, of
# data arrival - clock latency + setup (setup) or clock latency - data arrival + hold (hold), with
# the port switching at time 0 with no slew and the clock port with no slew: the point at which
# the model's tables start. The session is the one that writes the model (flow/handoff_timing.tcl):
# the same constraints without port drivers and loads, the same extraction and derates.
set process $::env(MODEL_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $process] $process]
source flow/corners.tcl
set_thread_count 4

read_db $::env(MODEL_DB)
set ::clock_tree_built 1
read_sdc flow/handoff_model.sdc
read_spef $::env(MODEL_SPEF)

# launch and capture at one clock; outputs and the reset bound end no path
set inputs [all_inputs -no_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
}
unset_path_exceptions -setup -from [get_ports {rst_n axi_rst_n}]

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

set stream [open $::env(MODEL_REPORT) w]
set count 0
foreach clock $clocks {
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach domain [get_property $port clock_domains] {
      if {[get_full_name $domain] ne $clock} {
        error "[get_full_name $port] starts from [get_full_name $domain] too, not from $clock alone"
      }
    }
  }
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          puts $stream [list margin [get_full_name $port] $clock $check $edge none]
          continue
        }
        set end [lindex $ends 0]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {$check eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        puts $stream [list margin [get_full_name $port] $clock $check $edge [ps $value] [get_full_name [$end pin]]]
        incr count
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}
puts $stream [list end $count]
close $stream
