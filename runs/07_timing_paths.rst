Timing paths of the signed-off layout
=====================================

The paths below are from the layout of run 5 (commit 9de8e7c), timed by ``scripts/path_report.tcl`` in the layout tool with one corner loaded, on the sign-off's extraction of that corner and with ``constraints/sdfec_func.sdc`` or ``sdfec_shift.sdc``.
Its worst setup slack at SS and hold slack at FF equal the sign-off's to 0.2 ps.
Depth counts the cells of the data path after the launching register, and the cell and wire times split the data path's delay at each pin, the launching register's clock-to-output included among the cells.

.. table:: Five worst setup paths, func mode at SS

   ======== ============================== ================================= ===== ======== ======= ======================================
   Slack    Startpoint                     Endpoint                          Depth Cells    Wires   Unit and stage
   ======== ============================== ================================= ===== ======== ======= ======================================
   +42.3 ps u_governor.weight[3]           u_governor.weight_level_held[1]   15    738.0 ps 30.1 ps governor, weight level of the lookup
   +47.0 ps u_axi.estimate_threshold[6][3] u_governor.estimate_level_held[1] 16    726.5 ps 4.5 ps  governor, estimate level of the lookup
   +57.2 ps u_axi.estimate_threshold[1][3] u_governor.estimate_level_held[0] 13    721.7 ps 1.9 ps  governor, estimate level of the lookup
   +62.2 ps hd_ready (input)               u_io.fill[1]                      10    400.5 ps 4.1 ps  egress, output credit count
   +62.9 ps u_governor.weight[3]           u_governor.weight_level_held[0]   13    713.9 ps 30.0 ps governor, weight level of the lookup
   ======== ============================== ================================= ===== ======== ======= ======================================

Cell delay makes 96% to 99% of these paths, so they are limited by logic depth and not by wire.
Four of the five are the first cycle of the governor's lookup, which compares the held weight and estimate with the thresholds of the register map, and the hd_ready path carries the 450 ps input budget on top of its 405 ps.
The weight paths also lose 49 ps to the clock tree, since the launching register's branch is slower at SS than the capturing one's.

.. table:: Worst setup slack by unit, func mode at SS

   ========================== ========= ==============================================================
   Unit                       Slack     Worst path
   ========================== ========= ==============================================================
   governor                   +42.3 ps  weight to weight level, above
   egress                     +62.2 ps  hd_ready to the credit count
   syndrome                   +71.7 ps  reverse shifter output to the row change flags
   reverse shifter            +85.8 ps  llr_last to the output clock gate's enable
   check lanes                +89.7 ps  controller's edge select to a lane's Q register
   controller                 +94.8 ps  llr_last to a posterior write enable
   check memory               +104.3 ps a plane select to a write data pin of u_check
   posterior memories         +153.9 ps lookup done to a read address of gen_post[5]
   chain                      +154.7 ps core reset lead to an exit register
   forward shifter            +162.9 ps shift select to its output register
   AXI slave (axi_clk, 2 ns)  +211.0 ps s_axi_araddr to the read data register
   ========================== ========= ==============================================================

.. table:: Worst hold paths at FF

   ====== ======== ============================== ============================== =====
   Mode   Slack    Startpoint                     Endpoint                       Depth
   ====== ======== ============================== ============================== =====
   func   +11.9 ps u_fwd.data_out[97]             u_fwd.data_out[422], scan in   0
   func   +13.6 ps u_ctrl.lookup_cap[2]           u_ctrl.lookup_valid, scan in   0
   func   +14.1 ps llr_data[207] (input)          u_rev.data_out[275]            4
   shift  +11.9 ps u_fwd.data_out[97]             u_fwd.data_out[422], scan in   0
   shift  +13.6 ps u_ctrl.lookup_cap[2]           u_ctrl.lookup_valid, scan in   0
   ====== ======== ============================== ============================== =====

Hold is the same in both modes, because the scan input is timed in func mode too and the two modes differ only in their periods and case analysis.
The worst hold paths are scan hops with no logic between two flops.

.. table:: Paths that the architecture fixes, worst slack

   =========================================== ========= ========= ========= =========
   Path                                        SS setup  FF setup  SS hold   FF hold
   =========================================== ========= ========= ========= =========
   zero flags to the posterior read enables    +272.4 ps +620.6 ps +204.5 ps +71.7 ps
   zero flags to the group enables             +428.5 ps +718.1 ps +246.6 ps +117.0 ps
   chain_w inputs to the chain entry registers +384.0 ps +510.0 ps +85.6 ps  +27.2 ps
   chain exit registers to the chain_e outputs +381.2 ps +500.0 ps +87.6 ps  +41.4 ps
   =========================================== ========= ========= ========= =========

The stop decision is taken in one cycle from the syndrome unit's registered zero flags, 12 cells deep to the read enable of gen_post[5].
It reaches the lanes only through the controller's registers (the group enables and the lane tokens), so no path runs from the flags to a lane in one cycle.
The chain ports are timed with their 350 ps budgets, and the entry hold includes the padding for a twin that launches at the mean clock arrival.

A faster clock would first be limited by the governor's lookup, whose first cycle is 730 ps of cells and would miss below about 958 ps at SS, then by the hd_ready credit path near 940 ps and by the syndrome's row changes near 930 ps.
A further step would split the governor's level comparison across another register stage or balance the slow branch of the tree, and the lane and shifter paths leave about 90 ps.

The placement density stays at 0.62 in run 5, and the Floorplan section of ``doc/plan.rst`` derives it from the placed cell area and these lane paths.
