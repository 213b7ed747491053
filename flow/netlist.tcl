source flow/corners.tcl
set build $::env(FLOW_BUILD)

read_db $build/final/sdfec.odb

# fillers and taps hold no logic and stay out of the netlist
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/final/sdfec.v
