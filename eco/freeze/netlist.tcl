source flow/corners.tcl
set_thread_count $::env(FREEZE_THREADS)
set build $::env(FREEZE_BUILD)

read_db $build/final/sdfec.odb

# fillers and taps stay out of the netlist
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/final/sdfec.v
