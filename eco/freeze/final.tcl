source flow/corners.tcl
set_thread_count $::env(FREEZE_THREADS)
set build $::env(FREEZE_BUILD)
set stage $build/final

read_db $build/fill/sdfec.odb
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl

# database and DEF first, since extraction drops the router's patches
write_db $stage/sdfec.odb
write_def $stage/sdfec.def

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/sdfec.spef
read_spef $stage/sdfec.spef
set stream [open $stage/summary.txt w]
puts $stream "setup_wns [format %.1f [worst_slack -max]]"
puts $stream "setup_tns [format %.1f [total_negative_slack -max]]"
puts $stream "hold_wns [format %.1f [worst_slack -min]]"
puts $stream "hold_tns [format %.1f [total_negative_slack -min]]"
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $stage/worst.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $stage/hold.txt
report_design_area > $stage/area.txt
