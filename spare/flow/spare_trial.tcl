# trial of the timing-driven global placement for the spare step: the same settings as the
# flow's own, on a copy of the database after the first global placement, in a session whose
# repairs are thrown away. It writes where each register and each lane cell comes to lie.
source flow/platform.tcl

read_db $::env(TRIAL_DB)
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set stream [open $::env(TRIAL_PLACES) w]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {SDFH*} [[$inst getMaster] getName]] || [regexp {^gen_lane\[\d+\]\.} $name]} {
    set box [$inst getBBox]
    puts $stream [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr count
  }
}
close $stream
puts "spare trial: $count places"
