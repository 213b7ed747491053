Hold buffers: scan order by clock gate and earlier macro clocks
================================================================

Run 4 placed 42,539 cells and ended with 48,460, so the clock tree, the port buffers and the repairs after placement added 5,921 cells, 4,787 of them hold buffers.
The cells were counted by the name that each step gives its new instances in the DEF of each stage.

.. table:: Placed cells by kind, run 4 (5135d6c) and run 5 (9de8e7c)

   =================================== ============== ============ ============== ============
   Kind                                Run 4 placed   Run 4 final  Run 5 placed   Run 5 final
   =================================== ============== ============ ============== ============
   synthesized netlist                 38,469         37,801       38,469         37,773
   resizing, setup and slew buffers    4,070          4,557        4,076          4,655
   port buffers                        0              626          0              626
   clock buffers                       0              689          0              673
   hold buffers                        0              4,787        0              3,021
   total                               42,539         48,460       42,545         46,748
   =================================== ============== ============ ============== ============

The synthesized netlist loses about 700 cells because the repairs take out or merge its buffers.
Each hold buffer was assigned to the endpoint of the worst hold path through it at FF (func mode, extracted parasitics), and nearly all of them sit in front of two kinds of endpoint.

.. table:: Hold buffers by the endpoint that they pad

   ================================== ======= =======
   Endpoint                           Run 4   Run 5
   ================================== ======= =======
   memory macro inputs                2,344   1,614
   scan input of the next chain flop  2,000   437
   register data input                61      448
   inputs from ports, scan_in too     352     394
   output ports                       0       57
   ================================== ======= =======

Of the buffers behind input ports, the 21 chain inputs took 85 in run 4 and 87 in run 5, about four each, as the block pads its own entry paths for a twin that launches at the mean clock arrival, and the LLR inputs took 172 and 204.

Two causes were found in the paths.

- A scan hop from a flop behind one clock gate to a flop behind another sees the skew between the two gated branches, about 25 ps at FF.
  A hop of the kind u_lane.old_values of lane 33 to lane 35 had +8.5 ps of hold before repair, and the repair margin of 15 ps then took a buffer.
  The chains were stitched by location and clock only, so such hops were common.
- Each memory macro's views ask 50 ps of hold at every input, and the macro's clock buffer hung on the net above the nearest register leaf, so the macro was clocked about 30 ps after the registers that drive its write data and addresses.
  A write data pin of gen_post[4] needed four buffers for that reason.

Commit 9de8e7c keeps the flops behind one clock gate together in each chain, in their order along the slice, so a chain crosses between gated branches once per gate, and it hangs each macro's clock buffer one level higher in the tree (``MACRO_CLOCK_LEVELS`` of 2), so the macro is clocked about one buffer ahead of its drivers.
An earlier macro clock leaves the write paths less time, and the worst macro input path still has 104.3 ps of setup slack at SS, at a write data pin of u_check.
The read paths gain the same time.
The chains grew shorter, 24.9 mm of hop length against 26.0 mm.

A build with the tree builder's skew bound tightened from 40 to 20 ps, on top of those two changes, gave 2,955 hold buffers and 22.9 ps of setup in the flow's own final timing, against 3,021 and 35.5 ps without it, so the bound stayed at 40 ps.

.. table:: Sign-off figures before and after

   ========================== ================= =================
   Figure                     Run 4 (5135d6c)   Run 5 (9de8e7c)
   ========================== ================= =================
   placed cells               48,460            46,748
   hold buffers               4,787             3,021
   func setup at SS           +86.6 ps          +42.5 ps
   func hold at FF            +12.3 ps          +11.9 ps
   shift setup at SS          +445.4 ps         +445.9 ps
   ========================== ================= =================

The setup slack fell by 44 ps without a change in the logic.
Its worst path (``07_timing_paths.rst``) runs in the governor from u_governor.weight[3] to u_governor.weight_level_held[1], and the launching register's clock arrives 49 ps after the capturing register's, on a branch of the new tree that is slower at SS.
In run 4 that path had +82.7 ps, and the worst path then was the hd_ready input.
