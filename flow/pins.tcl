source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/macros/sdfec.odb
source $build/pins/pins.tcl

write_db $build/pins/sdfec.odb
write_def $build/pins/sdfec.def
