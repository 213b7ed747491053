set corners {slow SS}
source flow/corners.tcl
set_thread_count 4

read_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/sdfec_func.sdc
} else {
  read_sdc constraints/sdfec_func.sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}

# paths that the gates must leave as they are in 2.1, and the gate enables themselves
set groups [list \
  hd_ready [list -from [get_ports hd_ready]] \
  stop_to_reads [list -to [get_pins -quiet {gen_post*.u_macro/ren_in gen_post*.u_macro/raddr_in*}]] \
  edge_memory_reads [list -to [get_pins -quiet {u_edge.u_macro/ren_in u_edge.u_macro/raddr_in*}]] \
  gate_enables [list -to [get_pins -quiet {gen_post*.u_*_gate.u_icg/ENA u_edge.u_*_gate.u_icg/ENA u_check.u_gate.u_icg/ENA}]] \
]

set stream [open $::env(PATHS_OUT) w]
puts $stream [join {group slack_ps startpoint endpoint} \t]
foreach {group arguments} $groups {
  if {![llength [lindex $arguments 1]]} {
    puts $stream [join [list $group absent - -] \t]
    continue
  }
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path for $group"
  }
  set path [lindex $paths 0]
  puts $stream [join [list $group [format %.1f [get_property $path slack]] [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]]] \t]
}
close $stream
