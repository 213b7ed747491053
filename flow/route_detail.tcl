source flow/corners.tcl
set build $::env(FLOW_BUILD)
set stage $build/route_detail

read_db $build/route_global/sdfec.odb
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set top_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set bottom_layer [lindex [split $::env(ROUTING_LAYERS) -] 0]
detailed_route -output_drc $stage/route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# antennas and design rules
set antennas [check_antennas -report_file $stage/antennas.rpt]
drt::check_drc -output_file $stage/violations.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $stage/violations.rpt]]]]
set stream [open $stage/summary.txt w]
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antennas"
close $stream
report_wire_length -summary -detailed_route > $stage/wire_length.txt
if {$violations || $antennas} {
  write_db $stage/sdfec_failed.odb
  error "detailed routing left $violations violations and $antennas antenna violations"
}

write_db $stage/sdfec.odb
write_def $stage/sdfec.def
