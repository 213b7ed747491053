source flow/corners.tcl
set build $::env(FLOW_BUILD)
set stage $build/fill

read_db $build/route_detail/sdfec.odb
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc routed_timing {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::stage/$label.spef
  read_spef $::stage/$label.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# release 3.3: the routed layout of 3.0's flow, repaired on its own extraction at both corners,
# hold to a margin over the difference between this extraction and the sign-off's and setup to
# 3.0's target, by the routed repair step of release 3.1, which routes the changed nets again and
# extracts again after each round. 3.0's flow repaired setup alone here, and the first routed layout
# of 3.3 kept 8.4 ps of hold on the flow's reading at one scan input that the sign-off read at 0.
set before [routed_timing routed]
set cells_before [llength [$block getInsts]]
source tools/routed_repair.tcl
set after [routed_timing repaired]
set added [expr {[llength [$block getInsts]] - $cells_before}]

# design rules and antennas on the changed routes, then the setup and hold gate
set antennas [check_antennas -report_file $stage/antennas.rpt]
drt::check_drc -output_file $stage/violations.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $stage/violations.rpt]]]]
set stream [open $stage/eco.txt w]
puts $stream [format "routed setup %.1f ps, hold %.1f ps" {*}$before]
puts $stream [format "repaired setup %.1f ps, hold %.1f ps; %d cells added" {*}$after $added]
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antennas"
close $stream
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $stage/hold.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $stage/worst.txt
if {$violations || $antennas} {
  write_db $stage/sdfec_failed.odb
  error "the routed repair left $violations routing violations and $antennas antenna violations"
}
lassign $after setup hold
if {$setup < 0 || $hold < 0} {
  write_db $stage/sdfec_failed.odb
  error [format "the routed repair ends at setup %.1f ps and hold %.1f ps" $setup $hold]
}

# plain fillers only, since decap cells added after routing can crowd the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/fill/sdfec.odb
