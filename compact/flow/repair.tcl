source flow/corners.tcl
set build $::env(FLOW_BUILD)

read_db $build/cts/sdfec.odb
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# release 3.1: the macro inputs wait for the repair on the routed extraction
source flow/macro_inputs.tcl
defer_macro_input_hold $build/repair/macro_hold.txt

# port buffers, which the tool's own setting keeps through the repairs
source tools/repair_hook.tcl
buffer_ports -inputs -outputs

# slew and load of the nets the tree left behind
repair_design

# setup and hold over both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

set stream [open $build/repair/summary.txt w]
puts $stream "setup_wns [format %.1f [worst_slack -max]]"
puts $stream "setup_tns [format %.1f [total_negative_slack -max]]"
puts $stream "hold_wns [format %.1f [worst_slack -min]]"
puts $stream "hold_tns [format %.1f [total_negative_slack -min]]"
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $build/repair/worst.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $build/repair/hold.txt

write_db $build/repair/sdfec.odb
write_def $build/repair/sdfec.def
