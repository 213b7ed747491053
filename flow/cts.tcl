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

# macro clock pins
# the macros leave the clock net while the tree is built and join the register tree after it,
# so that no branch of the tree serves macros alone
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_pins]"

# chain registers
# the entry and exit registers get a branch of their own from the clock pin, which the builder
# grows as one tree over both edges, so its two halves mirror each other
set chain_pins [get_pins {u_chain.entry_*/CLK u_chain.exit_*/CLK}]
set chain_buffer [insert_buffer -buffer_cell $::env(CHAIN_CLOCK_BUFFER) -load_pins $chain_pins \
  -location [list [port_x clk] 2.0] -buffer_name chain_clock -net_name chain_clock]
puts "chain branch: [llength $chain_pins] registers behind [get_full_name $chain_buffer]"

# tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) {*}$::env(CLOCK_TREE_OPTIONS)

# macros onto the tree
# a macro clock pin loads 25 fF, as much as a whole leaf of registers, so each macro gets a
# buffer of its own on a net above the nearest register leaf. The macros' views ask 50 ps of
# hold at every input, so the buffer hangs MACRO_CLOCK_LEVELS levels up and the macro is
# clocked about one buffer ahead of the registers that drive it.
set leaves [open_leaves clk]
set by_macro {}
foreach iterm $macro_pins {
  dict lappend by_macro [$iterm getInst] $iterm
}
dict for {macro iterms} $by_macro {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach {driver driver_x driver_y} $leaves {
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
    set upper [$parent getFirstOutput]
    if {$upper eq "NULL" || ![string match {BUF*} [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  foreach iterm $iterms {
    $iterm connect $parent
  }
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_MACRO_BUFFER) -load_pins [timing_pins $iterms] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name macro_clock -net_name macro_clock]
  puts [format "%s: %d clock pins behind %s on %s" [$macro getName] [llength $iterms] [get_full_name $buffer] [$parent getName]]
}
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
puts [read [open $build/cts/clocks.txt]]

write_db $build/cts/sdfec.odb
