source flow/corners.tcl
set build $::env(FLOW_BUILD)

read_db $build/place/sdfec.odb
read_sdc constraints/sdfec_func.sdc
source $platform/setRC.tcl
# the tree runs on M5 and above, so its wires are priced as M5 rather than the platform's 51 ohm/um
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
source flow/clock_tools.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]

set clock_net [[$block findBTerm clk] getNet]

# memory clock gates
# each macro clock pin sits behind its port's gate and buffer, so the gates are found through the
# macro pins and leave clk with them while the tree is built
set gates_by_macro {}
set gated_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
      error "[[$driver getInst] getName] is not clocked from clk"
    }
    dict lappend gates_by_macro $inst $gate_clock
    incr gated_pins
  }
}
if {!$gated_pins} {
  error "no macro clock pin behind a clock gate"
}
# the gates carry dont_touch from placement, which also bars a change of their pins
set gate_cells [get_cells [lmap iterm [concat {*}[dict values $gates_by_macro]] {[$iterm getInst] getName}]]
unset_dont_touch $gate_cells
dict for {macro gate_clocks} $gates_by_macro {
  foreach iterm $gate_clocks {
    $iterm disconnect
  }
}
puts "gated macro clock pins: $gated_pins, on [dict size $gates_by_macro] macros, gates off the tree"

# chain registers
# the entry and exit registers get a branch of their own from the clock pin, which the builder
# grows as one tree over both edges, so its two halves mirror each other
set chain_pins [get_pins {u_chain.entry_*/CLK u_chain.exit_*/CLK}]
set chain_buffer [insert_buffer -buffer_cell $::env(CHAIN_CLOCK_BUFFER) -load_pins $chain_pins \
  -location [list [port_x clk] 2.0] -buffer_name chain_clock -net_name chain_clock]
puts "chain branch: [llength $chain_pins] registers behind [get_full_name $chain_buffer]"

# tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) {*}$::env(CLOCK_TREE_OPTIONS)

# gates onto the tree
# 2.1 hangs each macro's clock buffer MACRO_CLOCK_LEVELS levels above the nearest register leaf,
# so that the macro is clocked about one buffer ahead of the registers that drive it. Gate and
# buffer take the place of that one buffer, so the gates hang MACRO_GATE_LEVELS levels up. A net
# that high is a trunk net, and the gates' wires on it put the registers below it up to 30 ps
# later, so the gates of each such net get a branch buffer of their own, placed at the trunk
# net's driver and fed from that driver's input, which drives their wires in its place. Its
# master is smaller than the trunk's, whose own would clock the macros about 20 ps before 2.1's.
set leaves [open_leaves clk]
set groups {}
dict for {macro gate_clocks} $gates_by_macro {
  lassign [[lindex $gate_clocks 0] getAvgXY] found x y
  set best ""
  foreach {driver driver_x driver_y} $leaves {
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set level 1
  while {$level < $::env(MACRO_GATE_LEVELS)} {
    set upper [$parent getFirstOutput]
    if {$upper eq "NULL" || ![string match {BUF*} [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$upper getInst] findITerm A] getNet]
    incr level
  }
  dict lappend groups $parent {*}$gate_clocks
  puts [format "%s: %d gates at %s, %d levels above the leaf" [$macro getName] [llength $gate_clocks] [$parent getName] $level]
}

set report [open $build/cts/macro_gates.txt w]
dict for {net gate_clocks} $groups {
  set trunk [$net getFirstOutput]
  set source $net
  if {$trunk ne "NULL" && [string match {BUF*} [[[$trunk getInst] getMaster] getName]]} {
    set source [[[$trunk getInst] findITerm A] getNet]
  }
  foreach iterm $gate_clocks {
    $iterm connect $source
  }
  set driver [$source getName]
  if {$source ne $net} {
    lassign [[$trunk getInst] getLocation] x y
    set branch [insert_buffer -buffer_cell $::env(MACRO_GATE_BRANCH_BUFFER) -load_pins [timing_pins $gate_clocks] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name macro_gate_branch \
      -net_name macro_gate_branch]
    set driver [get_full_name $branch]
  }
  foreach iterm $gate_clocks {
    puts $report [format "%s behind %s, from %s in place of %s" [[$iterm getInst] getName] $driver [$source getName] [$net getName]]
  }
  puts [format "%d gates behind %s" [llength $gate_clocks] $driver]
}
set_dont_touch $gate_cells
estimate_parasitics -placement

# axi_clk and clk come from one source and cross each way, so the shorter axi_clk tree is
# delayed at its root until both reach their registers together at the slow corner
set axi_root [[$block findBTerm axi_clk] getNet]
set lag [expr {[mean_register_arrival clk slow] - [mean_register_arrival axi_clk slow]}]
puts [format "axi_clk arrives %.1f ps before clk" $lag]
set delay_buffers 0
while {$lag > $::env(AXI_CLOCK_TOLERANCE)} {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [timing_pins [$axi_root getITerms]] -location [list [port_x axi_clk] 1.0] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr delay_buffers
  estimate_parasitics -placement
  set lag [expr {[mean_register_arrival clk slow] - [mean_register_arrival axi_clk slow]}]
  puts [format "axi_clk root delay %d: %.1f ps early" $delay_buffers $lag]
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc

report_cts -out_file $build/cts/tree.txt
set stream [open $build/cts/clocks.txt w]
foreach corner {slow fast} {
  foreach clock {clk axi_clk} {
    puts $stream [format "%s %s mean %.1f ps" $corner $clock [mean_register_arrival $clock $corner]]
  }
  lassign [chain_spread $corner] entry exit spread
  puts $stream [format "%s chain entry %.1f exit %.1f ps, registers within %.1f ps" $corner $entry $exit $spread]
}
close $stream
report_clock_skew >> $build/cts/clocks.txt

# arrival at each gated macro clock pin against the mean register
foreach corner {slow fast} {
  set mean [mean_register_arrival clk $corner]
  dict for {macro gate_clocks} $gates_by_macro {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match {macro_gate_clock*} [$net getName]]} {
        continue
      }
      set arrival [clock_arrival [get_pins [$macro getName]/[[$iterm getMTerm] getName]] $corner]
      puts $report [format "%s %s %s arrival %.1f ps, %.1f ps against the mean register" $corner [$macro getName] \
        [[$iterm getMTerm] getName] $arrival [expr {$arrival - $mean}]]
    }
  }
}
close $report
puts [read [open $build/cts/clocks.txt]]

write_db $build/cts/sdfec.odb
