source flow/platform.tcl
set_thread_count 4
set build $::env(FLOW_BUILD)

read_db $build/final/sdfec.odb

# every layer in use is blocked over the whole block, so the top routes over it on M8 and M9 only
write_abstract_lef -bloat_occupied_layers $build/handoff/work/sdfec.lef
