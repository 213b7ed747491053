Layout of release 2.1 (spare cells)
===================================

Runs 11 to 15 took release 2.1, the grade with spare clusters, through the grade's flow in its own folder (``make spare``).
Runs 11 to 13 were placements of drafts of the spare step, before commit c8e67c9, which decided where the step takes the registers' places from and how it centres a lane's cluster; they were judged by the distance from each register to its nearest cluster after the timing-driven placement, and not timed.
Run 14 is commit c8e67c9, the first whole layout, and run 15 is commit 22d3f95, which repairs the scan enable tree at global route.
Each layout took 6 to 8 minutes of flow on 8 threads, of which the global placement stage, with the spare step and its trial placement, took 44 s, and detailed routing 123 s in run 14 and 236 s in run 15, which ran beside a sign-off run.

Placement of the clusters
-------------------------

.. table:: Placement runs of the spare step, distances after the timing-driven placement

   === ============================================ ======== ============ ============================ ==================
   Run Registers' places taken from                 Clusters Cells placed Registers beyond 11 um       Lane centre to its
                                                                          (farthest)                   cluster, worst
   === ============================================ ======== ============ ============================ ==================
   11  the first global placement                   142      44,194       319 (22.7 um)                31.6 um
   12  a trial timing-driven placement in the same  148      44,202       19 (12.1 um)                 14.0 um
       session, keeping none of its repairs
   13  a trial in a session of its own, repairs as  141      44,405       6 (12.9 um)                  15.6 um
       in the flow; lattice points chosen greedily
   14  as run 13, with each lane's medoid in place  136      44,191       0 (10.6 um)                  5.7 um (to any
       of its mean                                                                                     cluster)
   === ============================================ ======== ============ ============================ ==================

Run 11 placed the clusters from the first global placement, which spreads each wing's lanes over the whole wing; the timing-driven placement then drew the lanes to the spine, 72 of its clusters were grid clusters, and 12 clusters were the nearest of no register afterwards.
Run 12 took the places from a trial of the timing-driven placement in the same session with ``-keep_resize_below_overflow 0``, so that the netlist stayed as it was; without the repairs the trial's registers lay 9.3 um on average from their places in 2.0's placement and 9.0 um from 2.1's, against 5.8 um between 2.0's placement and 2.1's. Two more placements of that trial with the greedy lattice, at reaches of 11 and 10 um, left 50 and 17 registers beyond 11 um.
Run 13 ran the trial in a session of its own on a copy of the database (``spare/flow/spare_trial.tcl``), with the flow's repairs, and chose lattice points greedily; 6 registers ended beyond 11 um, and one lane's registers moved 15.6 um from the mean at which its cluster stood, since a lane's cells lie in clumps and the mean can fall between them.
Run 14 centres each lane's cluster on the lane's medoid, and every register of its placement lies within 10.6 um of a cluster.

Before and after, at placement
------------------------------

The worst setup path into each unit was timed by ``scripts/unit_paths.tcl`` at SS on placement estimates, before the clock tree, on 2.0's placed database as rebuilt by ``make grade-units`` (byte-equal to that of run 10) and on 2.1's of runs 14 and 15 (``make spare-units``), before 2.1 was routed (design review, finding S4).

.. table:: Worst setup path into each unit at placement, func mode at SS, ideal clocks

   =================== ======== ======== ======= ==========================================================================
   Unit                2.0      2.1      Change  Worst path of 2.1
   =================== ======== ======== ======= ==========================================================================
   governor            +17.1 ps +32.0 ps +14.9   u_governor.weight_level_held[0] to u_governor.cap[0]
   ingress and egress  +23.6 ps +19.1 ps -4.5    u_governor.cap[1] to u_io.credit_two
   syndrome            -13.5 ps +6.6 ps  +20.1   u_rev.data_out[415] to u_syndrome.row_change[3][26]
   reverse shifter     +15.1 ps +15.8 ps +0.7    u_rev.plane_shift[5][0] to u_rev.data_out[501]
   forward shifter     +55.1 ps +45.7 ps -9.4    gen_post[6].u_post.read_data[35] to u_fwd.data_out[315]
   check lanes         -56.9 ps -48.3 ps +8.6    gen_lane[14].u_lane.new_values[10] to gen_lane[14].u_lane.posterior_new[4]
   controller          +6.7 ps  +58.8 ps +52.1   u_ctrl.decoding to u_ctrl.group_address[7][1]
   check memory        +144.6   +140.2   -4.4    u_ctrl.lane_plane_select[0] to u_check.u_macro/wd_in[240]
   edge memory         +290.5   +286.8   -3.7    u_ctrl.token[4][18] to u_edge.u_macro/waddr_in[4]
   posterior memories  +162.9   +155.0   -7.9    u_governor.cap[1] to gen_post[7].u_post.u_macro/ren_in
   chain               +99.7 ps +39.1 ps -60.6   u_chain.entry_depth[2] to u_chain.exit_depth[2]
   AXI slave (axi_clk) +102.0   +115.3   +13.3   s_axi_awvalid to u_axi.table_word[0][11]
   output ports        +261.6   +253.3   -8.3    u_axi.read_data[27] to s_axi_rdata[27]
   =================== ======== ======== ======= ==========================================================================

The lanes, where the clusters stand thickest, gained 8.6 ps, and the lane and syndrome paths that bound the grade were no worse.
The chain lost 60.6 ps.
Its path runs from an entry register at the west edge to an exit register at the east edge, across the whole block, and on placement estimates it is set by the buffers that the timing-driven placement's own repair put on that wire: in 2.0 SLVT INVx4 pairs (34 and 70 ps), in 2.1 an RVT INVx1 and BUFx3 (70 and 78 ps) and a slew buffer of 96 ps at 21.6 fF.
The difference lies in the cells that that repair chose, which the flow's own repairs replace after the tree, and after the tree and repair the chain holds +89.6 ps in run 15 against +102.2 ps in 2.0 (table below), so the loss was one of the placement's estimate.
The forward shifter (-9.4 ps), the posterior memories' read enables (-7.9 ps), the output ports (-8.3 ps), the egress (-4.5 ps) and the check memory (-4.4 ps) kept 19 ps or more at placement, and the paths into them start or end at the spine's registers and macros, where the grid's clusters are 15 um apart.

Run 14
------

Global routing had no overflow, and detailed routing ended with no violation.
``signoff run signoff/sdfec_1200_spare.toml -j 8`` on the build of run 14 failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 286 s
           fail slew/func/SS: 11 pins over; worst load_slew6122/A 0.3432 ns (at most 0.32), rebuffer7254/A 0.3429 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst load_slew6122/A 0.3432 ns (at most 0.32), rebuffer7254/A 0.3429 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sdfec_1200_spare: run once with --record, and commit it
   figures: ... power_mw=127.2 period_ns=0.833 setup_slack_ns=0.02422 hold_slack_ns=0.012188 ...
   SIGNOFF FAIL sdfec_1200_spare (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, levels, faults

The 11 pins are the loads of one net of the scan_en tree, a BUFx2 driving 12 buffers and inverters with 41 fF over 41 by 44 um of the spine.
The spare flops add 136 scan enables to that tree, which the global placement stage buffers (``repair_design -case_ports``).
The func constraints hold scan_en and test_mode at 0, so the flow's timing saw no slew on the tree (117 ps at load_slew6122/A on its own extraction), and no later repair looked at it, while the sign-off judges slew whatever the mode; with the case analysis lifted, the flow's timing gives 361 ps there.
The record error is that of a configuration's first run.

Run 15
------

Run 15 lifts the case analysis of scan_en and test_mode for the slew repair at global route and puts it back after (``spare/flow/route_global.tcl``), so the repair sees the scan enable tree as the sign-off does.
Global routing had no overflow (24.9% of tracks), +9.5 ps of setup and +15.0 ps of hold on its wires, and detailed routing ended with no violation.
``signoff run signoff/sdfec_1200_spare.toml -j 8 --record`` on the build of run 15 gave SIGNOFF PASS in 21 min:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  frozen       4 of 4 items passed, 266 s
   PASS  gatesim      22 of 22 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=127.24 period_ns=0.833 setup_slack_ns=0.02862 hold_slack_ns=0.012065 ...
   SIGNOFF PASS sdfec_1200_spare: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Sign-off of runs 14 and 15 beside run 10 (2.0), SS for setup and FF for hold

   =============================== ====================== ====================== ==================================
   Figure                          Run 10 (2.0)           Run 14                 Run 15
   =============================== ====================== ====================== ==================================
   setup, func                     +26.8 ps               +24.2 ps               +28.6 ps, hd_ready to u_io.fill[1]
   output setup, func              +114.3 ps              not read               +105.3 ps, hd_data[24]
   hold, func                      +10.6 ps               +12.2 ps               +12.1 ps, a scan hop in u_check
   setup and hold, shift           +421.7 ps, +10.6 ps    not read               +408.1 ps, +12.1 ps
   pins over the slew limit at SS  0                      11                     0
   static IR drop                  1.52% VDD, 1.21% VSS   not read               1.53% VDD, 1.42% VSS
   power in the workload           127.0 mW               127.2 mW               127.2 mW (macros 95.2, spares 0.2)
   placed cells                    46,245                 48,348                 48,388, of which 1,632 spare
   spare clusters                  none                   136, 1,632 cells       136, 1,632 cells, 192.3 um2
   =============================== ====================== ====================== ==================================

The spares' own power in the workload is 0.21 mW, from the clocks of the 136 spare flops, in the sign-off's per-instance power of run 15.
The VSS drop rose from 1.21% to 1.42%, at a macro clock buffer of the spine (174.2, 45.4 um), and stays under the 2% limit.
The worst hold path at SS is a lane's scan hop from u_ctrl.lane_edge_2 (+33.4 ps), and at FF a scan hop between two read-data registers of the check memory (+12.1 ps).

The table below gives the worst path into each unit after routing, by ``scripts/unit_paths.tcl`` on the flow's own extraction at SS, for run 10 and run 15.

.. table:: Worst setup path into each unit after routing, func mode at SS, the flow's extraction

   =================== ========= ========= =========================================================================
   Unit                Run 10    Run 15    Worst path of run 15
   =================== ========= ========= =========================================================================
   governor            +32.1 ps  +30.9 ps  u_axi.weight_threshold[6][1] to u_governor.weight_level_held[0]
   ingress and egress  +34.0 ps  +24.9 ps  llr_valid to u_io.llr_ready
   syndrome            +41.9 ps  +33.9 ps  u_rev.data_out[63] to u_syndrome.row_change[1][28]
   reverse shifter     +38.4 ps  +25.9 ps  u_rev.plane_shift[4][0] to u_rev.data_out[340]
   forward shifter     +74.0 ps  +68.0 ps  gen_post[0].u_post.read_data[23] to u_fwd.data_out[159]
   check lanes         +23.0 ps  +25.4 ps  gen_lane[50].u_lane.old_values[10] to gen_lane[50].u_lane.q_register[0]
   controller          +34.2 ps  +45.1 ps  u_ctrl.reading_out to u_ctrl.group_address[6][1]
   check memory        +91.5 ps  +38.1 ps  u_ctrl.lane_plane_select[0] to u_check.u_macro/wd_in[234]
   edge memory         +138.4 ps +116.1 ps u_ctrl.token[4][18] to u_edge.u_macro/waddr_in[4]
   posterior memories  +108.3 ps +93.6 ps  u_governor.cap[2] to gen_post[7].u_post.u_macro/ren_in
   chain               +102.2 ps +89.6 ps  u_core_reset.lead[1] to u_chain.exit_iterations[0]
   AXI slave (axi_clk) +108.9 ps +104.0 ps u_axi.last_status[17] to u_axi.read_data[17]
   output ports        +203.4 ps +215.0 ps u_axi.read_data[21] to s_axi_rdata[21]
   =================== ========= ========= =========================================================================

The check memory's worst path lost 53.4 ps.
It starts at a lane-plane select register that the placement put in the east wing (x = 262 um) and ends at the write data pins of the check memory at the west end of the spine, with 240 ps of wire behind one INVx4 over about 175 um; the register's place sets it, no cluster lies on it, and it keeps +38.1 ps.
On the same extraction, 3 lane endpoints have less than 30 ps of setup slack and 267 less than 55 ps, from which ``doc/plan.rst`` (section Spare cells) derives how many gate levels a lane fix may add.

Own checks
----------

The project's own checks passed on the layout of run 15 (``make spare-checks``), with the spare items of the floorplan and scan check on the final DEF:

.. code-block:: text

   PASS output clock: 67 output registers, latest insertion 234.5 ps at u_io.hd_valid$_DFFE_PP_/CLK (at most 260 ps)
   pass spare cells: 1632 listed, 1632 in the layout, 0 removed [], 0 added [], 0 resized, moved or not held []
   pass spare clusters: 136 clusters (64 lanes, 6 channels, 66 grid), 1632 cells, 192.3 um2, each of 12 cells, SLVT among the lanes []
   pass spare inputs: gate inputs and flop D on their cluster's tie cell alone []
   pass spare outputs: gate outputs drive nothing []
   pass spare flops: 136 flops, 11 on axi_clk; 0 not on their clock's tree [], 0 not stitched []
   pass spare reach: 8856 functional registers, the farthest 10.6 um from a cluster (u_syndrome.old_sign[1][21]$_DFF_P_), 0 beyond 11.0 um []
   pass spare lanes: a cluster within 11.0 um of the centre (medoid) of each of 64 lanes' registers and clock gates, the farthest 5.7 um []
   PASS scan shift: 16 chains of 562 to 562 flops (0 inverting), 8992 bits shifted through, 0 wrong, 0 unknown
   PASS control outputs after reset: 0 of 9 control outputs unknown over 104 cycles
   PASS utilization: 46.5% at the floorplan (target 46% within 1%), 54.5% placed: cells 7331, taps 103, macros 3710 of 20432 um2
   PASS clock tree: insertion/skew and chain spread in ps (limits 350/80, 25): SS axi_clk 220/6 clk 245/57, chain 6; TT axi_clk 166/6 clk 186/42, chain 5; FF axi_clk 134/6 clk 152/33, chain 4
   PASS SLVT share: SLVT 8.3% of 48388 cells (at most 28%), LVT 19.5%, RVT 72.2%
   PASS Liberty match: worst difference to flat timing, at most 10 ps, over 640 ports: SS 2.2 ps (setup s_axi_awaddr[0] rise); TT 1.7 ps (setup s_axi_wdata[1] fall); FF 1.9 ps (setup s_axi_wdata[1] fall)
   PASS abutment: the chain pins meet pin for pin in the LEF and the GDS, nothing else reaches the shared edge, rows, rails and straps line up (/work/main/build/pair-spare/sdfec_pair.gds)
   PASS pair timing: 21 chain bits at an offset of +0 ps, liberty setup +307.3 ps (iterations[6] at SS), hold +117.6 ps (estimate[3] at FF); the east clocks may come 117.6 ps late or 307.3 ps early; flat within 1.6 ps of liberty

The sign-off puts the mean clk arrival at the port registers at 221.6 ps at SS and their spread at 28.1 ps, against a bound of 41.7 ps.
The views that ``make spare-views`` wrote from run 15 are committed in ``views/2.1/``; their abstract and pin order equal those of 2.0 byte for byte.
``img/routed_spare.png`` is the routed layout of run 15 (``flow/picture.tcl``), and ``img/spare_clusters.png`` shows its spare clusters alone with the macros (``spare/picture.tcl``, ``make spare-picture``): the lane clusters in the wings, the lattice over the spine and round the macros, one cluster in each channel between neighbouring posterior macros, and the clusters beside the chain registers at both edges.

Release run
-----------

``make signoff`` ran from a clean clone of commit a244aea with an empty build folder, outside any other folder of the project, and took 76 min 9 s.
It rebuilt 1.0 to GDS, applied the ECO of 1.1, laid out the grade and release 2.1 and wrote the views of all four releases, then ran the four sign-off configurations two at a time on six cores each and the own checks of every layout.
It gave SIGNOFF PASS on ``signoff/sdfec.toml`` (29 checks passed), ``signoff/sdfec_eco.toml`` (30), ``signoff/sdfec_1200.toml`` (30) and ``signoff/sdfec_1200_spare.toml`` (30), each with the run record 21 of 21, and every own check passed on the four layouts, with ``make equiv-eco``, the spare items and the output register clock of 2.0 and 2.1.
The grade's final DEF is byte-equal to that of run 10, that of 2.1 byte-equal to that of run 15, the committed views of all four releases equal the rebuilt ones, and the checkout stayed clean.

.. code-block:: text

   SIGNOFF PASS sdfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS sdfec_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200_spare: 30 passed; not applicable: lock, antenna, levels, faults
   exit 0 after 4569 s

An earlier release run, of commit 9b5a367, ran the four sign-off configurations at once beside two DRC draws; the machine ran out of memory and killed the runs of ``sdfec_eco`` and ``sdfec_1200_spare``, while ``sdfec`` and ``sdfec_1200`` gave SIGNOFF PASS and every own check passed on the four layouts.
Commit a244aea runs two at a time.
The lock check is not applicable in a clean clone, which has no locked limits beside it, and passes in the project's own folder (``signoff lock``: LOCK PASS, and 2 of 2 in run 15).
``make ci`` passed from a clean clone of commit 9b5a367 with an empty HOME (``.ci/run``, 1068 s), with the placed flow of 2.1, its floorplan and scan check with the spare items, the early sign-off and the placed-netlist equivalence, and ``make test-checks`` passed 14 of 14 cases, the spare case among them, at commit 488f6bd.

A second release run, of commit 8ac85c2 on a new machine of the same kind with the same tool versions, ran ``make signoff`` from a clean clone in an environment that lets Python write its bytecode cache.
The first attempt, of commit 63adede, stopped after 230 s: a ``flow/__pycache__`` folder, written by the Python scripts of the earlier steps, entered the file list of the grade's root stamp, which refuses a folder.
Commit 8ac85c2 turns the cache off for every make run and keeps cache folders out of 2.1's root stamp.
The run then took 40 min 21 s and gave SIGNOFF PASS on the four configurations with the same check counts as above; every own check passed, the DEFs of 2.0 and 2.1 were byte-equal to those of runs 10 and 15 (sha256 c0b702a5… and b8eb9020…), and the checkout stayed clean.
``.ci/run`` passed on a clean clone of 8ac85c2 with an empty HOME in 513 s, beside that run.

Not checked
-----------

The DRC deck ran on the 47 windows of the default draw in run 15, with no judged marker, and four further draws brought 2.1 to 137 of the 231 windows (``17_drc_windows_2_1.rst``).
The sign-off's equivalence of the RTL and the final netlist rests on 20,000 random cycles for 7 of 28,382 compare points (u_governor.group_count).
The memories' timing and power are estimates from their typical views.
