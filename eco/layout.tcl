source flow/corners.tcl
set build $::env(ECO_BUILD)
set stage $build/eco
file mkdir $stage

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# frozen cells and the state of each, to hold them through every legalization
set frozen_status {}
set frozen_place {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
  dict set frozen_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# every frozen cell must stand where it stood
proc check_frozen {step} {
  global frozen_place block
  set moved {}
  dict for {name place} $frozen_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "$step moved [llength $moved] frozen cells, such as [lindex $moved 0]"
  }
}

proc hold_frozen {held} {
  global frozen_status block
  dict for {name status} $frozen_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [expr {$held ? "LOCKED" : $status}]
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_new {inst} {
  global frozen_status
  expr {![dict exists $frozen_status [$inst getName]]}
}

# fill goes first, and the router keeps the routes of the nets that the patch leaves alone
remove_fillers
global_route -start_incremental

# the patch: a scan flop for each synthesized flop, of the same drive and threshold
source $::env(ECO_PATCH)
source eco/patch.tcl
proc eco_flop_master {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive tag]} {
    error "$master has no scan twin"
  }
  return SDFHx${drive}_ASAP7_75t_${tag}
}
eco_apply $block
set added_names [lmap inst $eco_added {$inst getName}]
set flop_names [lmap inst $eco_new_flops {$inst getName}]

# first places: each added cell at the mean of its nets' centres, the frozen pins fixed
set position {}
foreach inst $eco_added {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[is_new $owner]} {
          set xy [dict get $position [$owner getName]]
          if {$xy eq {}} {
            continue
          }
        } else {
          set xy [center $owner]
        }
        set net_x [expr {$net_x + [lindex $xy 0]}]
        set net_y [expr {$net_y + [lindex $xy 1]}]
        incr pins
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
      if {$pins} {
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $eco_added {
  set xy [dict get $position [$inst getName]]
  if {$xy eq {}} {
    error "no place for [$inst getName]: none of its nets reaches a placed pin"
  }
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int([lindex $xy 0])))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int([lindex $xy 1])))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places for the added cells, every frozen cell held, before the flops pick their
# clock leaves and chains by where they stand
hold_frozen 1
global_placement -incremental -density $::env(PLACE_DENSITY) -routability_driven
check_frozen "global placement"
detailed_placement
hold_frozen 0
check_placement -verbose
check_frozen "legalization"

# the clock port behind a flop, and whether a clock gate stands on the way
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set gated 1
        }
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return {}
}

# scan chains of the frozen design
set chains {}
set chain_stream [open $::env(ECO_CHAINS)]
foreach line [split [read $chain_stream] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index input output length]} {
    lappend chains [list $index $input $output {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lset chains end 3 [concat [lindex $chains end 3] [list $name]]
  } elseif {[string trim $line] ne ""} {
    error "unreadable chain line: $line"
  }
}
close $chain_stream
set chain_of {}
foreach chain $chains {
  lassign $chain index input output members
  set last [expr {[llength $members] - 1}]
  for {set position_index 0} {$position_index < $last} {incr position_index} {
    dict set chain_of [lindex $members $position_index] $index
  }
}

# flops on the free clk tree, which the new flops join at their leaves and in their chains
set neighbours {}
foreach inst [$block getInsts] {
  if {[is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]] || [clock_source $inst] ne {clk 0}} {
    continue
  }
  lappend neighbours [list $inst {*}[center $inst]]
}
puts "eco: [llength $neighbours] flops on the free clk tree"

proc nearest {x y candidates accept} {
  set best {}
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate inst candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance && [{*}$accept $inst]} {
      set best $inst
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# each new flop takes the leaf and the scan enable of the nearest such flop, a few flops a leaf
set leaf_load {}
proc leaf_free {inst} {
  global leaf_load
  set leaf [[[$inst findITerm CLK] getNet] getName]
  expr {![dict exists $leaf_load $leaf] || [dict get $leaf_load $leaf] < $::env(ECO_LEAF_SINKS)}
}
foreach flop $eco_new_flops {
  lassign [nearest {*}[center $flop] $neighbours leaf_free] best distance
  if {$best eq {}} {
    error "no clock leaf left for [$flop getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  dict incr leaf_load [$leaf getName]
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  puts "eco: [$flop getName] on [$leaf getName] ([format %.1f [expr {$distance / 1000.0}]] um from its nearest flop)"
}

# the new flops go into the chains in runs of a few, west to east, each run after the free flop
# nearest its first member in a chain that takes no other run, and each flop after the one
# nearest to it, so the hops stay short and the chains stay balanced
proc chain_free {inst} {
  global chain_of chains_used
  set name [string map {\\ {}} [$inst getName]]
  expr {[dict exists $chain_of $name] && [lsearch -exact $chains_used [dict get $chain_of $name]] < 0}
}
proc any_flop {inst} {
  return 1
}
set chains_used {}
set remaining [lsort -real -index 1 [lmap flop $eco_new_flops {list $flop {*}[center $flop]}]]
while {[llength $remaining]} {
  set run [lrange $remaining 0 $::env(ECO_CHAIN_FLOPS)-1]
  set remaining [lrange $remaining $::env(ECO_CHAIN_FLOPS) end]
  lassign [lindex $run 0] first
  lassign [nearest {*}[center $first] $neighbours chain_free] previous distance
  if {$previous eq {}} {
    error "no chain left for [$first getName]"
  }
  set index [dict get $chain_of [string map {\\ {}} [$previous getName]]]
  lappend chains_used $index
  while {[llength $run]} {
    lassign [nearest {*}[center $previous] $run any_flop] flop distance
    set run [lsearch -all -inline -not -index 0 -exact $run $flop]

    # the new flop takes the hop to its predecessor's successor
    set members [lindex $chains $index 3]
    set at [lsearch -exact $members [string map {\\ {}} [$previous getName]]]
    set successor [$block findInst [eco_db_name [lindex $members $at+1]]]
    set scan_pin [$successor findITerm SI]
    set hop [$scan_pin getNet]
    $scan_pin disconnect
    $scan_pin connect [[$flop findITerm QN] getNet]

    # the hop into a run leaves a frozen net, which repair leaves alone, so a buffer of the
    # patch's own takes it and hold repair can work on the buffer's output
    if {![is_new $previous]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SCAN_BUFFER)] "eco_scan_hop_$index"]
      [$buffer findITerm A] connect $hop
      set hop [odb::dbNet_create $block "eco_scan_hop_${index}_net"]
      [$buffer findITerm Y] connect $hop
      $buffer setLocation {*}[lmap coordinate [center $flop] {expr {int($coordinate)}}]
      $buffer setPlacementStatus PLACED
    }
    [$flop findITerm SI] connect $hop
    set flop_name [string map {\\ {}} [$flop getName]]
    lset chains $index 3 [linsert $members $at+1 $flop_name]
    dict set chain_of $flop_name $index
    puts "eco: [$flop getName] in chain $index after [$previous getName] ([format %.1f [expr {$distance / 1000.0}]] um)"
    set previous $flop
  }
}

# nets whose pins the patch changed: every net on an added cell, and frozen nets that lost a load
proc touched_nets {} {
  global block eco_touched_inputs
  set names {}
  foreach inst [$block getInsts] {
    if {[is_new $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set names [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name $eco_touched_inputs {
    if {[$block findNet $name] ne "NULL"} {
      dict set names $name 1
    }
  }
  return $names
}

# repair of the added logic only: frozen cells keep their size, and only nets that added cells
# drive take buffers, so the hold margin acts on the new paths alone
proc repair_patch {parasitics} {
  global block
  estimate_parasitics $parasitics
  set quiet {}
  foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend quiet $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_new [$driver getInst]]} {
      $net setDoNotTouch 1
      lappend quiet $net
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  check_frozen "repair"
  foreach object $quiet {
    $object setDoNotTouch 0
  }

  hold_frozen 1
  detailed_placement
  hold_frozen 0
  check_placement -verbose
  check_frozen "legalization of the repair"
}

# new wires for every net whose pins changed
proc reroute_patch {} {
  global block
  set count 0
  foreach name [dict keys [touched_nets]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires taken off $count nets"
  global_connect
  global_route -end_incremental
}

# a first repair on placement estimates, then a second on the global routes, as in the flow
repair_patch -placement
reroute_patch
global_route -start_incremental
repair_patch -global_routing
reroute_patch
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end > $stage/worst.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end > $stage/hold.txt

# the repair's buffers take the patch's prefix, so that the frozen check can tell them apart
foreach inst [$block getInsts] {
  if {[is_new $inst] && ![string match eco_* [$inst getName]] && [lsearch -exact $flop_names [$inst getName]] < 0} {
    $inst rename "eco_[$inst getName]"
  }
}

# chain list for the checks
set stream [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index input output members
  puts $stream "chain $index $input $output [llength $members]"
  foreach name $members {
    puts $stream "  $name"
  }
}
close $stream

file mkdir $build/route_global
write_db $build/route_global/sdfec.odb
