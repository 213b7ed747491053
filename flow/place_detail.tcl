source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/global/sdfec.odb
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $build/place/sdfec.odb
write_def $build/place/sdfec.def
