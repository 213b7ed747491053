Metal-only ECO of release 2.2 (FREEZE)
======================================

Run 16 is release 2.2, the FREEZE register made on the routed 2.1 layout of run 15 with 2.1's spare cells alone (``make freeze``, commit ea1852d, whose edit list and layout commit d768083 leaves as they are).
The edit list is written by ``eco/freeze/edits.py`` from 2.1's synthesized and final netlists, 2.1's final DEF, its spare list and the slack of the candidate joins in 2.1's sign-off timing (``signoff run signoff/sdfec_1200_spare.toml --only slack``, its SS parasitics read by ``eco/freeze/slack.tcl``).
The same edits on 2.1's synthesized netlist give the reference of sign-off's equivalence, which ``make equiv-freeze`` proves equal to the patched RTL (equivalent in 6 s).
The layout stage (``eco/freeze/layout.mk``) applies the edits to 2.1's database, takes the wiring off the changed nets alone, routes them in a scratch session in which every other net is special, copies their new wiring back and checks the whole layout for DRC and antennas.
Each layout took about 50 s, and the whole stage with the GDS and its layer comparison about 3.5 min.

.. image:: img/freeze_changed_nets.png
   :alt: the 85 changed and 2 released nets over the macros and the 41 spare cells that release 2.2 uses

Drafts
------

The edit list went through the drafts below, each laid out and judged by the flow's final timing, which reads about 3 ps below the sign-off's at SS.

.. table:: Drafts of the edit list, the flow's final timing at SS

   ===== ================================================================== =============== ==============================
   Draft Change                                                             Worst setup     Where
   ===== ================================================================== =============== ==============================
   1     each gate at the mean place of its connections                     -392.1 ps       FREEZE D, from s_axi_awaddr
   2     groups of gates around the cells that each group serves            -392.1 ps       router left 4 violations at
                                                                                            grid041 and grid022
   3     grid041 and grid022 left out, write decode from nets within 30 um  -21.3 ps        FREEZE to LAST_STATUS (80 ps
         of the write group                                                                 inter-clock uncertainty)
   4     one buffer beside FREEZE, then one halfway                         -94.9 ps,       FREEZE to LAST_STATUS
                                                                            -13.4 ps
   5     FREEZE between the write ports and the LAST_STATUS terms, a chain  +0.9 ps         LAST_STATUS
         of three repeaters, the hold term straight from the chain
   6     the LAST_STATUS gates in their own group at grid022                router left 7   grid022
                                                                            violations
   7     read data bit 0 by its AND4x1 with a repeater (sign-off: 3 pins    router left 1   V6 over posterior macro 2
         over the slew limit at the OAI22 86 um away before)                violation
   8     two held nets released beside the V6 cut                           +21.1 ps        LAST_STATUS
   9     the inverter of the beat placed by the event registers, undone     -45.1 ps        failure_event D, hd_ready
   ===== ================================================================== =============== ==============================

The write address reaches FREEZE from the ports with 1 ns of its 1.666 ns period gone, and FREEZE reaches the LAST_STATUS terms at the south edge, some 190 um away, in one clk cycle of 0.833 ns less 80 ps of inter-clock uncertainty, through x1 and x2 spares.
The first drafts placed FREEZE by the write logic, and the path to LAST_STATUS then took 430 to 530 ps from the flop's clock to the far gate; placed 40% of the way (spare_grid037_01), with a buffer beside it and repeaters at 45% and 80%, both paths meet.
The decode of 0x004 first took a term from an AND3 100 um east of the write group, whose wire then slowed both paths, so the write decode takes no net driven farther than 30 um from the group (``TERM_REACH``).
At grid041 and grid022 the router could not close the M2 end-of-line spacing between a cluster's tie net, rerouted whole, and a gate output there, so the edit list leaves those clusters alone (``FREEZE_AVOID``).
Over posterior macro 2 the new wire of ``_08836_`` found no legal V6 cut between two held nets, ``_08076_`` and ``_09928_``, which are routed again beside the changed nets (``FREEZE_RELEASED_NETS``).

Sign-off
--------

``signoff run signoff/sdfec_1200_eco.toml -j 6 --record`` on the layout of ea1852d gave SIGNOFF OPEN with 29 checks passed and the frozen item for M1 open as a pending row.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 239 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  goals        16 of 16 items passed
   FAIL  frozen       6 of 7 items passed
         fail layer/M1: 78 changes: _08836_ (VIA12 new at 135.027 33.525), ...
   SIGNOFF OPEN sdfec_1200_eco (not signed off): 29 passed; open: frozen

The frozen check counts every new VIA12 as a change of M1, and every spare input that the change connects is an M1 pin reached by a new V1 cut, so no metal-only change on this library can pass it.
The merged shapes of M1, M1.PIN and V0 in the 2.2 GDS equal those of 2.1 (``eco/freeze/gds_compare.py``), and ``eco/freeze/compare.py`` finds no M1 wire changed, so the item stands in ``signoff/pending`` with a reason that starts with 'tool:'.
An earlier draft failed the electrical check on three pins of the net of the AND4x1 ``_67140_``, up to 375 ps against 320 ps, which draft 7 mended.
With the timing models of the section Liberty match (commit 1e5aa48), ``signoff run signoff/sdfec_1200_eco.toml -j 8`` with signoff 1.6d on the same layout gave SIGNOFF OPEN again, 30 checks passed (the lock check runs in the project's folder) and the frozen item open, whose M1 item now counts 82 new VIA12 cuts; the rebuilt check passed 6 of 6 on the new views, and the record check 21 of 21.

.. table:: Before and after, sign-off timing at SS on the sign-off's parasitics

   ================================================= ============ ============
   Figure                                            2.1 (run 15) 2.2 (run 16)
   ================================================= ============ ============
   setup at SS, func                                 +28.6 ps     +25.3 ps
   hold at FF, func                                  +12.1 ps     +12.1 ps
   cells added, removed, moved, resized              0            0
   spare cells used                                  0            41 (2 flops)
   nets rerouted                                     0            87
   power in the workload                             127.2 mW     127.24 mW
   ``_67510_/B``, hd_ready into the LAST_STATUS load +65.5 ps     +46.6 ps
   ``codeword_event`` D, hd_ready through the beat   +102.1 ps    +46.3 ps
   ``_68623_/B``, hd_ready into failure_event        +85.7 ps     +30.8 ps
   ``_67142_/A1``, read data bit 0                   +181.6 ps    +58.1 ps
   FREEZE D (``spare_grid037_01``)                                +50.5 ps
   ================================================= ============ ============

Changed layers
--------------

``eco/freeze/compare.py`` and ``eco/freeze/gds_compare.py`` on 2.1's and 2.2's DEF and GDS:

.. code-block:: text

   cells added 0, removed 0, moved 0, resized 0, re-oriented 0, status changed 0
   special nets changed: no
   nets: 39 added, 0 removed, 46 with changed connections
   nets rerouted: 87
   layers changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The masks that the change re-spins are V1 to V6 and M2 to M7; M1, V0, the base layers, M8, M9 and the supply wiring are those of 2.1.

Own checks
----------

``make freeze-checks`` on the layout of run 16 passed the output register clock (234.6 ps), scan shift through 16 chains of 562 flops, no control output unknown after reset, utilization 46.5%, clock tree (SS clk 245 ps and 57 ps of skew, chain spread 6 ps), SLVT 8.3%, the spare items with 41 spares used and 1,591 untouched, abutment and two copies.
With the hand-off's own timing model the Liberty match failed, and with the model of the next section it passes.

Liberty match
-------------

With the model as the hand-off writes it, the Liberty match failed on hd_ready setup: the model was 25.1 ps at SS and 14.2 ps at TT more pessimistic than the flat timing, while every other arc kept within 2 ps, as in 2.1.
Two attempts were made.

1. Draft 9 placed the beat's inverter ``spare_grid038_04`` by the event registers, to shorten the paths from hd_ready through it. It cost 45 ps of setup and was undone.
2. The cause was looked for in the model writer's numbers. For an input check the writer takes, over the registers and clock gates that the port reaches, the worst of data arrival - clock latency + setup (hold: latency - arrival + hold), with no slew at the port or the clock.
   The timer, asked for the same margins in the writer's session (``find_timing_paths`` per port, edge and check), gives the writer's first table point exactly for 2.1's hd_ready (setup 92.09 ps rise and 75.06 ps fall at SS), but 96.81 and 76.40 ps for 2.2's, where the writer has 124.35 and 103.86 ps.
   Taking the D pin of ``u_axi.failure_event`` off its net in that session brought the writer to 110.18 ps, the next path through the same net (``codeword_event``, 82.06 ps in the timer) plus the same 28 ps.
   Both paths cross ``freeze_beat``, the output of the 2x inverter ``spare_grid038_04``, with 19.7 fF of wire to two loads 41 and 57 um from it (Manhattan); the timer reads its driver at an effective load of 13.9 to 15.9 fF of 20.7 fF (``report_dcalc``), and OpenSTA 3.1.0 on the same netlist and SPEF gives 96.68 ps for the failure_event path, as the layout tool's timer does.
   So the writer reads that net some 28 ps slower than both timers.
   ``eco/freeze/model_margins.tcl`` now writes the timer's margin of every input port, clock, check and edge in the writer's own session, and ``eco/freeze/model_fix.py`` moves each table of the model whose first point differs from it by more than 0.05 ps by the difference (``make freeze-views``, folder ``build/freeze/model``).
   Of the 1,960 input check tables, 39 moved at SS (hd_ready setup by -27.54 and -27.46 ps, the others the write-address ports by up to 2.08 ps, whose decode nets the ECO also rerouted), 34 at TT (largest -17.44 ps) and 25 at FF (largest -1.33 ps).
   ``eco/freeze/test_model_fix.py`` (``make ci-freeze-model``) shows the step moving a table and failing on a short report, a missing margin, a margin with no table and a falling-edge check.

The Liberty match then passed on views/2.2:

.. code-block:: text

   SS setup           worst  +3.41 ps at setup hd_ready rise (flat 710.07, Liberty 713.48)
   TT setup           worst  +3.20 ps at setup hd_ready fall (flat 760.57, Liberty 763.77)
   FF setup           worst  -2.03 ps at setup s_axi_wdata[1] fall (flat 1578.17, Liberty 1576.14)
   PASS Liberty match: worst difference to flat timing, at most 10 ps, over 640 ports: SS 3.4 ps (setup hd_ready rise); TT 3.2 ps (setup hd_ready fall); FF 2.0 ps (setup s_axi_wdata[1] fall)

The step moves a table as a whole, so at the slews of the match (the ports' BUFx2 drivers) the writer's slope remains, and hd_ready setup is now 3.4 ps optimistic at SS.
The same two scripts on 2.1's model find its write-address tables up to 2.23 ps off the timer; 2.1's views are left as they were, inside the 10 ps limit.

DRC windows
-----------

The changed and released nets cross 50 of the 231 windows of 9.7 by 9.5 um (window = row x 33 + column, from the south-west corner): 12 to 16, 44 to 46, 76 to 79, 108 to 112, 114, 135, 136, 141 to 147, 168 to 170, 174, 176 to 180 and 198 to 211.
``eco/freeze/net_windows.py`` finds them from the points of the nets' wiring in the 2.2 DEF (``--def build/freeze/final/sdfec.def --nets build/freeze/eco/changed_nets.txt --die 321.41 66.42``), and fails on a point outside the die (seen with ``--die 100 66.42``).
An earlier count of 51 took the offsets of the DEF's RECT patches for places and so put in window 0, which no changed net reaches.
Each draw ran ``signoff run signoff/sdfec_1200_eco.toml --only drc --seed N -j 3 --out build/drc-freeze/sN`` on the layout of run 16, and ``scripts/drc_windows.py`` named its windows; the default draw is that of the whole sign-off run on the views of commit 1e5aa48, which drew the same 47 windows as that of run 16.
Seeds 2 to 90 were run only until their window files were written, and seeds 6, 2, 10, 7, 11, 8 and 9, then 23, 40, 29, 14 and 50, were chosen by greedy cover of the windows of the changed nets that the draws before had left.

.. table:: DRC draws on the GDS of run 16

   =========== ======= === ============== ============================== ================= ==================
   Draw        Windows New Checked in all Windows of changed nets, new   Judged violations Stock-rule markers
   =========== ======= === ============== ============================== ================= ==================
   1 (default) 47      47  47             10                             0                 33,096
   --seed 6    47      35  82             13                             0                 33,356
   --seed 2    47      22  104            9                              0                 34,958
   --seed 10   47      15  119            5                              0                 34,187
   --seed 7    47      12  131            3                              0                 34,432
   --seed 11   47      9   140            2                              0                 33,994
   --seed 8    47      5   145            1                              0                 34,823
   --seed 9    47      6   151            1                              0                 34,029
   --seed 23   47      5   156            2 (110, 143)                   0                 33,693
   --seed 40   47      4   160            1 (76)                         0                 32,142
   --seed 29   47      5   165            1 (141)                        0                 33,163
   --seed 14   47      5   170            1 (142)                        0                 34,943
   --seed 50   47      3   173            1 (198)                        0                 33,811
   =========== ======= === ============== ============================== ================= ==================

The thirteen draws checked all 50 windows that a changed net crosses, and 173 of the die's 231, with no judged violation.
Of seeds 1 to 90, only 50, 66, 69 and 80 draw window 198, in the north-west corner, and none of seeds 14 to 90 draws windows 0, 1, 33 or 34, in the south-west corner; the draw favours windows with many cells.
In the layout stage the router's own check of the whole layout (``check_drc``) and the antenna check found no violation after the changed nets were routed.

Release run
-----------

``make signoff`` ran from a clean clone of commit 1e5aa48 with an empty build folder and an empty home, outside any other folder of the project, and took 68 min 37 s with exit 0.
It rebuilt the five releases and their views, ran the five sign-off configurations two at a time and then the own checks of every layout.

.. code-block:: text

   SIGNOFF PASS sdfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS sdfec_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200_spare: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF OPEN sdfec_1200_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, levels, faults
   PASS Liberty match: worst difference to flat timing, at most 10 ps, over 640 ports: SS 3.4 ps (setup hd_ready rise); TT 3.2 ps (setup hd_ready fall); FF 2.0 ps (setup s_axi_wdata[1] fall)
   PASS pair timing: 21 chain bits at an offset of +0 ps, liberty setup +307.6 ps (iterations[6] at SS), hold +117.3 ps (estimate[3] at FF); ...
   PASS equiv freeze: equivalent in 5 s

Every own check passed on all five layouts, with ``make equiv-eco`` and ``make equiv-freeze``.
On 2.2 these are the output clock (234.6 ps), the floorplan and spare items (41 spares used, 1,591 untouched), scan shift through 16 chains of 562 flops, control outputs after reset, utilization 46.5%, clock tree (SS clk 245 ps, 57 ps of skew, chain spread 6 ps), SLVT share 8.3%, the Liberty match, abutment and two copies.
The final DEFs of 2.0, 2.1 and 2.2 have the sha256 prefixes c0b702a570d0, b8eb90204df4 and 557e819d6a6c, the first two those of runs 10 and 15 and the third that of run 16, the committed views of all five releases equal the rebuilt ones, and the checkout stayed clean.
The run before, of commit d768083 (67 min 45 s), gave the same verdicts and DEFs with the Liberty match of 2.2 failing on the writer's own model.
