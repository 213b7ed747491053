source flow/corners.tcl
set build $::env(FLOW_BUILD)
set stage $build/route_global

read_db $build/repair/sdfec.odb
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# first route and its congestion
file delete $stage/congestion.rpt
tee -quiet -variable route_log [list global_route -verbose -congestion_report_file $stage/congestion.rpt]
puts $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical overflow]} {
  error "no congestion table in the global route log"
}

# repair on the routes, then route the changes again
estimate_parasitics -global_routing
# release 3.1: the macro inputs are left out of the repair and of the gate below, and repaired on
# the routed extraction (flow/fill.tcl)
source flow/macro_inputs.tcl
defer_macro_input_hold $stage/macro_hold.txt
global_route -start_incremental
# extraction after detailed routing put a few long nets up to 1.2 ps over the 320 ps slew limit
# of the slow corner, so the slew is repaired here with a tenth in hand.
# Release 2.1: the spare flops put 136 more scan enables on the scan_en tree, which the func
# constraints hold at 0, so that no repair after global placement sees its slew, and the sign-off,
# which judges slew whatever the mode, found one of its nets 23 ps over. The repair therefore
# runs with scan_en and test_mode free, as the func constraints' case analysis is put back after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# detailed routing starts only without overflow and with setup and hold near their targets
set setup [worst_slack -max]
set hold [worst_slack -min]
set stream [open $stage/summary.txt w]
puts $stream "route_usage_pct $usage"
puts $stream "route_overflow $overflow"
puts $stream "setup_wns [format %.1f $setup]"
puts $stream "setup_tns [format %.1f [total_negative_slack -max]]"
puts $stream "hold_wns [format %.1f $hold]"
puts $stream "hold_tns [format %.1f [total_negative_slack -min]]"
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} > $stage/worst.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $stage/hold.txt
report_wire_length -summary -global_route > $stage/wire_length.txt
if {![file exists $stage/congestion.rpt]} {
  close [open $stage/congestion.rpt w]
}
if {$overflow != 0 || $setup < -$::env(ROUTE_SETUP_GATE) || $hold < -$::env(ROUTE_HOLD_GATE)} {
  error "not ready for detailed routing: overflow $overflow, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}

write_db $stage/sdfec.odb
write_def $stage/sdfec.def
