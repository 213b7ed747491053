# worst setup path into each unit at SS, func mode, on placement estimates or an extraction
# environment: UNIT_DB, UNIT_OUT, and UNIT_SPEF for a routed layout
set corners {slow SS}
source flow/corners.tcl
set_thread_count 4

# a routed layout's port budgets count from the mean clock arrival, as in the flow after the tree
read_db $::env(UNIT_DB)
if {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""} {
  read_spef $::env(UNIT_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/sdfec_func.sdc
} else {
  read_sdc constraints/sdfec_func.sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}

set units {
  governor u_governor.*
  egress_ingress u_io.*
  syndrome u_syndrome.*
  reverse_shifter u_rev.*
  forward_shifter u_fwd.*
  check_lanes gen_lane*
  controller u_ctrl.*
  check_memory u_check.*
  edge_memory u_edge.*
  posterior_memories gen_post*
  chain u_chain.*
  axi u_axi.*
}

proc depth_and_cells {path} {
  set points [get_property $path points]
  set previous [get_property [lindex $points 0] arrival]
  set cells 0.0
  set depth 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
      incr depth
    }
    set previous $arrival
  }
  list $depth [format %.1f $cells]
}

set stream [open $::env(UNIT_OUT) w]
puts $stream [join {unit slack_ps startpoint endpoint depth cell_ps} \t]
foreach {unit pattern} $units {
  set paths [find_timing_paths -path_delay max -to [get_cells $pattern] -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path into $pattern"
  }
  set path [lindex $paths 0]
  puts $stream [join [concat [list $unit [format %.1f [get_property $path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]] [depth_and_cells $path]] \t]
}
set paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1]
set path [lindex $paths 0]
puts $stream [join [concat [list outputs [format %.1f [get_property $path slack]] \
  [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]] [depth_and_cells $path]] \t]
close $stream
