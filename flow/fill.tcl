source flow/corners.tcl
set build $::env(FLOW_BUILD)

read_db $build/route_detail/sdfec.odb

# plain fillers only, since decap cells added after routing can crowd the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/fill/sdfec.odb
