source eco/freeze/wires.tcl
set_thread_count $::env(FREEZE_THREADS)
set stage $::env(FREEZE_BUILD)/route

# scratch session from the patched DEF, since held nets cannot be made special in a database read back
foreach lef $::env(FREEZE_LEFS) {
  read_lef $lef
}
read_def $::env(FREEZE_BUILD)/eco/sdfec.def
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

set changed {}
set stream [open $::env(FREEZE_BUILD)/eco/changed_nets.txt]
foreach line [split [read $stream] \n] {
  if {[llength $line]} {
    dict set changed [lindex $line 0] 1
  }
}
close $stream

# every other net is held: special, with its shapes as special wires, so the router keeps off
# them and routes none of them again
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "freeze: $held nets held, [dict size $changed] to route"

# the changed nets alone, on the signal layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -verbose
set bottom_layer [lindex [split $::env(ROUTING_LAYERS) -] 0]
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]

# antennas are cured with metal bridges only, because no cell may be added
detailed_route -output_drc $stage/route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -no_timing -bridge_antennas -verbose 1

# a call that stops with violations left is taken up again from its wires, twice at most
for {set call 2} {$call <= 3} {incr call} {
  drt::check_drc -output_file $stage/violations_$call.rpt
  if {![regexp -line {^\s*violation type} [read [open $stage/violations_$call.rpt]]]} {
    break
  }
  detailed_route -output_drc $stage/route_$call.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -no_timing -bridge_antennas -verbose 1
}

if {[llength [$block getInsts]] != $start_cells} {
  error "routing added [expr {[llength [$block getInsts]] - $start_cells}] cells"
}
set antennas [check_antennas -report_file $stage/antennas.rpt]
drt::check_drc -output_file $stage/violations.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $stage/violations.rpt]]]]
set open_nets 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
    puts "freeze: $name has no wire"
  }
}
set stream [open $stage/summary.txt w]
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antennas"
puts $stream "unrouted_nets $open_nets"
close $stream
if {$violations || $antennas || $open_nets} {
  write_def $stage/scratch_failed.def
  error "routing left $violations violations, $antennas antenna violations and $open_nets unrouted nets"
}

# the new wiring, for the patched database
set stream [open $stage/routes.tcl w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    puts $stream [list $name [wire_steps [$net getWire]]]
  }
}
close $stream
write_def $stage/scratch.def
