# worst paths with their depth and wire share, one corner a session
# environment: PATHS_CORNER (SS, TT or FF), PATHS_DB, PATHS_SPEF, PATHS_OUT
set corner $::env(PATHS_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $corner] $corner]
source flow/corners.tcl
set_thread_count 4

read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1

proc describe {path} {
  set points [get_property $path points]
  set start_arrival [get_property [lindex $points 0] arrival]
  set previous $start_arrival
  set cells 0.0
  set wires 0.0
  set depth 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port]} {
      set wires [expr {$wires + $step}]
    } elseif {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $step}]
      incr depth
    } else {
      set wires [expr {$wires + $step}]
    }
  }
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  list [format %.1f [get_property $path slack]] $start $end $depth \
    [format %.1f $cells] [format %.1f $wires] [format %.1f $start_arrival]
}

proc emit {stream label paths} {
  foreach path $paths {
    puts $stream [join [concat [list $label] [describe $path]] \t]
  }
}

set stream [open $::env(PATHS_OUT) w]
puts $stream [join {set slack_ps startpoint endpoint depth cell_ps wire_ps start_arrival_ps} \t]
foreach mode {func shift} {
  read_sdc constraints/sdfec_$mode.sdc
  foreach side {max min} {
    emit $stream "$mode/$side/worst" [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  }
  if {$mode eq "func"} {
    # stop decision, from the registered zero flags
    set zero [get_cells {u_syndrome.zero*}]
    set read_enables [get_pins {gen_post*/ren_in}]
    set group_enables [get_cells {u_ctrl.group_decode_enable* u_ctrl.group_reading_out*}]
    set lanes [get_cells {gen_lane*}]
    foreach side {max min} {
      emit $stream "$mode/$side/stop_to_read_enable" [find_timing_paths -path_delay $side -from $zero -to $read_enables -group_path_count 1]
      emit $stream "$mode/$side/stop_to_group_enables" [find_timing_paths -path_delay $side -from $zero -to $group_enables -group_path_count 1]
      emit $stream "$mode/$side/group_enables_to_lanes" [find_timing_paths -path_delay $side -from $group_enables -to $lanes -group_path_count 1]
      emit $stream "$mode/$side/stop_any" [find_timing_paths -path_delay $side -from $zero -group_path_count 3 -endpoint_path_count 1]
      emit $stream "$mode/$side/chain_entry" [find_timing_paths -path_delay $side -from [get_ports chain_w_*] -group_path_count 1]
      emit $stream "$mode/$side/chain_exit" [find_timing_paths -path_delay $side -to [get_ports chain_e_*] -group_path_count 1]
    }
  }
}
close $stream
