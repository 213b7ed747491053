Trial netlist at 64 lanes
=========================

The first synthesis of the full RTL at commit 6dec5ee, with registers kept and the instantiated clock gates kept, gave 37,908 cells with 8,786 registers and 207 clock gates.
After the scan flop swap, global and detailed placement, 42,319 standard cells were placed (taps and macros aside).
``LANES`` cannot exceed 64, and 64 lanes come nearest to the planned 50,000 placed cells, so ``LANES`` stays at 64.
Clock tree, hold and repair buffers are still to come and will add to the count.

.. table:: Cells by module at the first synthesis (hierarchy kept, 40,732 in total)

   ======================= ======== ========
   Module                  Cells    Plan
   ======================= ======== ========
   lanes (64)              17,920   21,000
   shifters (2)            8,413    10,000
   syndrome                5,055    3,500
   register file           3,533    1,500
   controller              1,604
   governor                1,496    1,500
   ingress and egress      832
   chain                   167
   memory wrappers         1,545    2,000
   ======================= ======== ========

The outline for 46% utilization of cells and macros at about 5:1 came out at 323.1 by 65.9 um (core 319.7 by 63.7 um), against the plan's estimate of 350 by 70 um.
Placed utilization was 51.0% with scan, taps and buffers.

Placed timing at SS in func missed by 7.3 ps on one endpoint:

.. code-block:: text

   u_axi.codewords[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.11  935.46   -7.35 (VIOLATED)
   u_axi.codewords[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  930.03  915.39   14.64 (MET)
   gen_lane[29].u_lane.posterior_new[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  933.99  916.54   17.46 (MET)

The failing path starts at the hd_ready pin (450 ps of outside budget), qualifies the status beat's acceptance, and increments the 32-bit codeword counter in the register file at the west end.
The governor's lookup cycle (threshold compare, bin count and 64:1 table mux) was the next risk at +7.6 ps in an earlier placement of the same netlist.
The stop path, from the registered zero flags to the posterior macros' read enables, had 383.8 ps of slack.
Global routing had no overflow (23.2% of tracks used).

Hold with ideal clocks missed by up to 40.5 ps on scan paths that cross between clk and axi_clk registers, which carry 58 ps of inter-clock hold uncertainty.
These are left to hold repair after the clock tree.

Not run here: the clock tree, routing, signoff timing and equivalence.
