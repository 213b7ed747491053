source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/pdn/sdfec.odb
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/scan_swap.tcl
global_connect
source flow/regions.tcl

# a region closes its boxes to all other cells, so the wings hold the lanes for a first
# placement only. The second starts from there with the lanes free, and the rest of the
# logic may then use the room in the wings.
global_placement -density $::env(PLACE_DENSITY)
foreach region [lrange $regions 2 end] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# release 3.0: each memory clock gate and its buffer beside the macro clock pin they drive
source flow/macro_gates.tcl
global_connect

# release 2.1: spare clusters among the first placement's registers, held before the second; the
# clusters and the trial placement see the gates as fixed cells
set ::env(SPARE_LIST) $build/global/spares.txt
set ::env(SPARE_TRIAL) $build/global/spare_trial
source flow/spare_cells.tcl
global_connect

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# the global placement leaves registers over macros and their halos, from where legalization moves
# them up to 19 um, so the spare reach is judged on legal places
detailed_placement
source flow/spare_top_up.tcl
global_connect

set scan_chain_file $build/global/scan_chains.txt
source flow/scan_stitch.tcl

# scan_en and other high fanout nets get buffer trees
estimate_parasitics -placement
repair_design -case_ports
global_connect

write_db $build/global/sdfec.odb
write_def $build/global/sdfec.def
