# core and axi clocks
# axi_clk comes from the same source as clk and rises on every second clk edge, so both
# start at 0 and every path between them is timed as synchronous.
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the top divides clk to make axi_clk, so the two pins can be up to 50 ps apart either way.
# that offset is added to the 30 ps and 8 ps of every crossing in both directions.
set_clock_uncertainty -setup 80 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 58 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the three memory macros have a typical view only, so they carry twice the derate
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
