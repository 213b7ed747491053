source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/floorplan/sdfec.odb
source $build/macros/macros.tcl

write_db $build/macros/sdfec.odb
write_def $build/macros/sdfec.def
