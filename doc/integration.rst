Integration notes
=================

The macro ``sdfec`` is placed eight times in a row, west to east, with each copy's east edge abutting the next copy's west edge.
The chain pins of the two edges lie at identical offsets and on identical layers, so chain_e_* of one copy meets chain_w_* of the next with no routing.
The flow writes the GDS, the final netlist, the SPEF and the routed DEF under ``build/flow/final/``, and the SDC of each mode stands in ``constraints/``.
The LEF, the Liberty views at SS, TT and FF and the pin order are not built yet, so the two-copy timing across the chain has not been run.

Clocks
------

clk and axi_clk must come from the same source, with axi_clk rising on every second rising edge of clk.
The block budgets 50 ps of offset between its two clock pins in either direction, as inter-clock uncertainty in both modes.
The top must keep the divider's offset between the clk and axi_clk pins of every copy within that figure.

The block's port budgets count from the mean clock arrival at its port registers.
Each copy's chain entry registers and exit registers are clocked within 25 ps of each other, so copies abut with no clock tuning, provided that the top delivers clk to every copy's clock pin with the same latency.

Chain
-----

A chain transfer takes exactly 2 cycles through each copy, so eight copies take 16 cycles from the west end to the east end.
The chain inputs carry a minimum input delay of 0 in the block's own constraints, so every copy pads its own entry paths for hold against a twin that launches at the mean clock arrival.
The west end of the row must drive chain_w_depth and chain_w_iterations to 0 and chain_w_valid with the equalizer's transfer schedule.

Resets
------

rst_n and axi_rst_n are asynchronous and may be driven by the top's reset controller without synchronization.
After a core reset, including power-up, the ingress discards LLR beats up to and including the next beat with llr_last, so the equalizer must frame its stream with llr_last from the start.

Power
-----

The block's supply pins are its vertical M7 straps, 0.544 um wide at a pitch of 5.4 um for each net, for the top's M8 and M9 mesh to drop onto.
The drop was measured with the top's horizontal M8 straps every 20 um for each net (VDD at y = 13.21 + 20k um, VSS 10 um off it), fed at every crossing with a block strap.
At that pitch the block's static drop is 1.36% on VDD and 1.08% on VSS (run 4 in the run table), so a top with M8 straps no sparser leaves 0.64% of the 2% limit to its own mesh.
M8 and M9 are free over the block.
