source flow/corners.tcl
set build $::env(FLOW_BUILD)
set stage $build/fill

read_db $build/route_detail/sdfec.odb
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/routed.spef
read_spef $stage/routed.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# setup repair on the routed layout
# the hold buffers go in at global route, where the tree's estimate puts some port registers
# later than extraction does, so a few input paths reach detailed routing with tens of ps of
# hold in excess and their setup short. Setup is repaired here on extracted wires by sizing, pin
# swaps and the removal of buffers, hold only where that breaks it, and only the cells that
# change are placed and routed again.
set eco_nets 0
if {$setup_before < $::env(ECO_SETUP_TARGET)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -sequence $::env(ECO_MOVES)
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0
  }
  puts [format "changed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  detailed_placement
  global_connect

  # every net with a new, resized or moved cell on it loses its wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set eco_nets [dict size $touched]
  global_route -end_incremental
  check_placement -verbose

  set top_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
  set bottom_layer [lindex [split $::env(ROUTING_LAYERS) -] 0]
  detailed_route -output_drc $stage/route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  set antennas [check_antennas -report_file $stage/antennas.rpt]
  drt::check_drc -output_file $stage/violations.rpt
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $stage/violations.rpt]]]]
  if {$violations || $antennas} {
    write_db $stage/sdfec_failed.odb
    error "the timing change left $violations routing violations and $antennas antenna violations"
  }
}

set stream [open $stage/eco.txt w]
puts $stream [format "routed setup %.1f ps, hold %.1f ps; %d nets routed again" $setup_before $hold_before $eco_nets]
close $stream

# plain fillers only, since decap cells added after routing can crowd the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/fill/sdfec.odb
