# core and axi clocks
# both copies take their clocks from one source, each through ports of its own, and a source
# latency on the east copy's ports stands for the offset between neighbours. A second clock with a
# shifted waveform would not serve: a late east clock would then capture each transfer at the edge
# just after launch instead of one cycle later.
set core_period 833
set axi_period 1666
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports {west_clk east_clk}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] \
  [get_ports {west_axi_clk east_axi_clk}]
set_propagated_clock [all_clocks]

# uncertainty, as in the block
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation in both copies
set_case_analysis 0 [get_ports {west_scan_en west_test_mode east_scan_en east_test_mode}]

# on-chip variation, as in the block
# the views leave it out of their delay arcs and hold it in their setup and hold checks, so the
# same derate on the instances times both views alike
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# ports
# the chain nets join the copies by abutment, with no wire and no cell, so they carry no driver,
# load or budget. The pair's own ports stay untimed.
