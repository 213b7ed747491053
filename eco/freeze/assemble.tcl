source flow/corners.tcl
source eco/freeze/wires.tcl
set_thread_count $::env(FREEZE_THREADS)
set build $::env(FREEZE_BUILD)
set stage $build/route_detail

read_db $build/eco/sdfec.odb
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# the new wiring of the scratch session on the patched database, where no other wire has moved
set routed 0
set stream [open $build/route/routes.tcl]
foreach line [split [read $stream] \n] {
  if {![llength $line]} {
    continue
  }
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "net $name is missing or has wiring already"
  }
  wire_build $net $steps
  incr routed
}
close $stream
puts "freeze: wiring of $routed nets put in"

# antennas and design rules over the whole layout
set antennas [check_antennas -report_file $stage/antennas.rpt]
drt::check_drc -output_file $stage/violations.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $stage/violations.rpt]]]]
set stream [open $stage/summary.txt w]
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antennas"
puts $stream "nets_routed $routed"
close $stream
report_wire_length -summary -detailed_route > $stage/wire_length.txt
if {[llength [$block getInsts]] != $start_cells} {
  error "the wiring added cells"
}
if {$violations || $antennas} {
  write_db $stage/sdfec_failed.odb
  error "the layout has $violations violations and $antennas antenna violations"
}

write_db $stage/sdfec.odb
write_def $stage/sdfec.def
