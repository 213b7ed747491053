set corners {typical TT}
source flow/corners.tcl
set_thread_count 4
set build $::env(FLOW_BUILD)
set mode $::env(HANDOFF_MODE)

# the port budgets take their reference pins from the extracted clock tree, as at sign-off
read_db $build/final/sdfec.odb
read_spef $build/handoff/sdfec_TT.spef
set ::clock_tree_built 1
read_sdc constraints/sdfec_$mode.sdc
write_sdc -digits 4 $build/handoff/sdfec_$mode.sdc
