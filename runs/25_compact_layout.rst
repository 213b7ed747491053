Layout of release 3.1 (run 23)
==============================

Release 3.1 is laid out by ``make compact`` in ``build/compact`` at commit b87cb96 and signed off by ``signoff run signoff/sdfec_1200_compact.toml -j 8 --record``, which gave SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable.
Its final DEF has the sha256 prefix 8a474cc67220.
The own checks are those of ``make compact-checks`` and ``make compact-flow-ci``, and the unit paths, the check memory's column, the stop path and the hold buffers come from ``make compact-records``.

Drafts
------

Two layouts of the chosen outline came before run 23, neither signed off.
In the first, the pin step placed the scan pins of each chain in its slice of the die width as in 3.0, and on the shorter die four of them (scan_out[4], scan_in[6], scan_out[9] and scan_in[11]) fell on the other side of a byte of hard-decision pins than in 3.0.
``flow/place_pins.py --keep-order views/3.0/sdfec_pins.csv`` now holds each pin between the placed pins that flank it in 3.0's list and stops unless every edge keeps 3.0's order, which moved those four pins by 2.3 to 3.5 um.
In the second, the floorplan check failed its lane item on the placed layout, with one register of lane 16 (posterior_new[7]) 4.2 um east of the block's middle::

   FAIL lane wings: 64 lanes centred beside the posterior macros [], 331 of 4032 registers beyond the spine's ends, 1 beyond the middle

``compact/flow/place_detail.tcl`` now moves such a cell to 1 um short of the middle before legalization, and in run 23 it moved that one register.
The sign-off of the second draft passed its frozen check on ports and pin order before it was stopped.

Sign-off
--------

The sign-off's main lines for run 23::

   PASS  slack        36 of 36 items passed, 303 s
   PASS  frozen       2 of 2 items passed, 338 s
   PASS  power        4 of 4 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1264 s
   SIGNOFF PASS sdfec_1200_compact: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS keeps 26.1 ps, at gen_lane[53]'s q_register, and hold keeps 5.4 ps at FF, at posterior 1's read enable, 14.6 ps at SS and 15.8 ps at TT.
The routed stage found setup at +6.2 ps and hold at -24.9 ps, all of it at the macro inputs, and its repair added 275 cells and ended at +13.9 ps and +10.0 ps on the flow's extraction (``build/compact/fill/eco.txt``).
The worst drop is 0.87% on VDD at posterior 7 and 0.92% on VSS at posterior 6, with the top's M8 straps every 15 um.
The DRC deck ran on 41 of the die's 203 windows with no judged marker; ``26_drc_windows_3_1.rst`` records the further draws.

Results against run 19
----------------------

.. table:: Run 23 (release 3.1) against run 19 (release 3.0)

   ==================================== =================== ===================
   Figure                               Run 19 (3.0)        Run 23 (3.1)
   ==================================== =================== ===================
   die                                  321.408 x 66.42 um  285.12 x 62.64 um
   die area                             21,348 um2          17,860 um2 (-16.3%)
   utilization, floorplan and final     46.5%, 55.5%        55.7%, 65.0%
   setup at SS, sign-off                +11.0 ps            +26.1 ps
   hold at FF and at SS, sign-off       +9.2 ps, +7.3 ps    +5.4 ps, +14.6 ps
   output setup at SS                   +109.6 ps           +96.0 ps
   hold buffers at macro inputs         447                 82
   stop path, flow's extraction         66.1 ps             109.0 ps
   static drop, VDD and VSS             1.25%, 1.11%        0.87%, 0.92%
   clk insertion and skew at SS         247 ps, 55 ps       244 ps, 40 ps
   chain registers' spread at SS        3 ps                13 ps
   workload power                       109.8 mW            109.2 mW
   placed cells                         50,226              47,565
   SLVT share of cells                  12.9%               10.4%
   spare clusters                       146                 145
   ==================================== =================== ===================

The utilization figures are those of the utilization check, cells, taps and macros over the core, at the floorplan from the synthesized netlist and at the end from the final DEF.
The static drop of run 19 is with 3.0's plan of M8 straps every 20 um, that of run 23 with 3.1's plan.
The clock figures are those of the clock tree check on the final database and SPEF.
The hold buffers at the macro inputs fell from 447 to 82, against 145 in run 20 on 3.0's outline; what makes the further fall from run 20 was not traced.
The stop path is posterior 0's read enable, with no hold buffer on it.

At placement the lanes keep 33.3 ps less than run 19's worst path into them (-33.3 ps against -19.0 ps on ideal clocks), and global route, repair and the routed stage closed them; the syndrome and the forward shifter keep 37.0 and 56.7 ps.
The check memory's column holds 1,091 nets on 1,718 tracks at global route (63.5%, M4 70.3%), against 59.3% in run 19 and 65.0% in run 22, and global route had no overflow.

The own checks all passed: output clock 240.2 ps (limit 260), floorplan and scan with the spare items (145 clusters), scan shift of 16 chains, control outputs known, utilization 55.7% at the floorplan against 55%, clock tree at three corners, SLVT 10.4%, Liberty within 1.8 ps in func and shift, abutment of two 3.1 copies and two copies timed across the chain (+429.2 ps setup, +93.3 ps hold).

The routed picture is ``img/routed_compact.png`` and the congestion map at global route ``img/congestion_compact.png``.
The far ends of both wings are still more lightly filled than the rest of the wings in the picture, so a smaller outline was not ruled out; none below 17,860 um2 was tried.
