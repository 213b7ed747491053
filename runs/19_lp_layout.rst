Layout of release 3.0
=====================

Release 3.0 is laid out by ``make lp`` in ``build/lp`` and signed off by ``signoff run signoff/sdfec_1200_lp.toml``.
Runs 17 to 19 were signed off in full, and the trials between them were judged on the flow's own reports.
The figures that compare 3.0 with 2.1 come from ``make lp-records`` (named paths, clock arrivals at the macro pins and hold buffers at the macro inputs, in ``build/lp/reports/records``) and from ``lp/power_by_macro.py`` on the two sign-off folders.
The 2.1 figures are those of ``make spare`` at the layout of run 15 (its DEF byte-equal to run 15), with its power from ``signoff run signoff/sdfec_1200_spare.toml --only power --out build/signoff-spare-power``.

Power
-----

The first routed layout already met the goal, and every later run kept within 1 mW of it.
The sign-off's lines for 2.1 and for run 19::

   power total | 127.2 mW on the run test=workload,period_ns=0.833, mode func, corner TT
   power total | 109.8 mW on the run test=workload,period_ns=0.833, mode func, corner TT

.. table:: Power by part (sign-off figures) and by macro (``power/instances.tsv``), 2.1 against run 19

   ============================ ========= ========= =========
   Part                         2.1       3.0       Saved
   ============================ ========= ========= =========
   each posterior macro         6.60-6.65 4.89-4.93 1.70-1.72
   edge-sign macro              6.79      4.71      2.08
   check memory                 3.38      0.81      2.58
   macros, with 32 mW of arrays 95.17     76.78     18.39
   clock tree                   5.62      5.56      0.07
   registers                    12.81     12.86     -0.04
   logic                        13.63     14.61     -0.98
   leakage (in the above)       1.34      1.37      -0.03
   total                        127.24    109.80    17.43
   ============================ ========= ========= =========

All figures are in mW at TT in the workload at 1.2 GHz.
The plan's estimate of the saving was 17.4 mW: 12.8 for the posterior writes (13.7 measured), 2.6 for the check memory (2.6) and 2.0 for the edge-sign memory (2.1).
Run 17 gave 109.02 mW and run 18 109.43 mW; the rise to 109.80 mW comes with the logic of the later repairs.

Clock structure at the macros
-----------------------------

Each macro clock pin is driven by its gate (ICGx1) through a BUFx12f placed beside the pin, and the clock step hangs the gates three levels above the nearest register leaf.
The trials below settled how the gates join the tree.

.. table:: Ways of hanging the gates, with the arrival of the posterior macros against the mean register of clk at SS

   ===== ============================================ ================= ===================================================
   Trial Gates                                        Posterior macros  Result
   ===== ============================================ ================= ===================================================
   A     directly on the trunk nets three levels up   within 15 ps of   the gates' wires loaded the trunk (62.5 fF against
                                                      2.1               14.5), llr_ready was clocked 34 ps later and the
                                                                        output clock check failed (262.5 ps, limit 260),
                                                                        sign-off setup -13.4 ps
   B1    on a branch buffer at the gates' centroid,   20 to 44 ps early too early, not routed
         fed from four levels up
   C     directly on the nets two levels up           13 to 19 ps late  326 hold buffers at the macro inputs, final
                                                                        setup -8.8 ps
   B2    on a BUFx12f branch buffer at the trunk      6 to 30 ps early  runs 17 and 18, macros 20 to 35 ps before 2.1's
         net's driver, fed from its input                               at SS in run 18
   B3    on a BUFx12f branch buffer at the trunk      10 to 19 ps late  one trunk stage too late, 634 hold buffers at the
         net's driver, fed from its output                              macro inputs
   B4    on a BUFx4f branch buffer at the trunk       3 to 18 ps late   run 19
         net's driver, fed from its input
   ===== ============================================ ================= ===================================================

In run 19 the three branch buffers sit at the driver of the trunk nets that they replace and all take clknet_0_clk: ``macro_gate_branch6427`` feeds posterior macros 0 to 4, ``macro_gate_branch6429`` posterior macros 5 to 7 and the edge-sign macro, and ``macro_gate_branch6431`` the check memory.

.. table:: Clock arrival at the macro pins against the mean register of clk (final layouts, flow parasitics)

   ==================== ============ ============ ============ ============
   Macro                2.1 SS       3.0 SS       2.1 FF       3.0 FF
   ==================== ============ ============ ============ ============
   posterior 0          -13.8 ps     +18.1 ps     -3.3 ps      +5.6 ps     
   posterior 1          +6.3 ps      +16.3 ps     +3.2 ps      +3.8 ps     
   posterior 2          +5.0 ps      +13.6 ps     +1.8 ps      +0.9 ps     
   posterior 3          +5.7 ps      +9.9 ps      +2.5 ps      -3.0 ps     
   posterior 4          -8.1 ps      +11.5 ps     -6.0 ps      -1.1 ps     
   posterior 5          -7.0 ps      +7.4 ps      -3.0 ps      +3.9 ps     
   posterior 6          -8.5 ps      +6.0 ps      -4.5 ps      +2.4 ps     
   posterior 7          -11.4 ps     +2.8 ps      -7.5 ps      -1.1 ps     
   check memory         -33.6 ps     -37.7 ps     -14.3 ps     -23.4 ps    
   edge-sign            -10.5 ps     -3.5 ps      -6.7 ps      -8.1 ps
   ==================== ============ ============ ============ ============

.. table:: Hold buffers in front of the macro inputs (``lp/hold_buffers.py`` on the final netlists)

   ===================== ===== ======================== ===================
   Layout                Count Of which on write data   Macros against 2.1
   ===================== ===== ======================== ===================
   2.1 (run 15)          225   188                      
   run 18 (B2)           415                            20 to 35 ps earlier
   trial B3              634                            one stage later
   run 19 (B4)           447   372                      see above
   ===================== ===== ======================== ===================

The count is about twice 2.1's whatever the macros' arrival, and almost all of it is on the posterior write data, which the output registers of the reverse shifter launch from behind their own clock gate.
A report of the worst hold path into posterior macro 5's write data at FF, with the fast corner alone loaded, shows part of the cause::

   2.1   u_rev.data_out[359] clocked at 117.9 ps, wclk at 139.4 ps (late), clock reconvergence pessimism -8.4 ps
   3.0   u_rev.data_out[375] clocked at 117.0 ps, wclk at 148.8 ps (late), clock reconvergence pessimism -4.5 ps

In 2.1 the macro's buffer hangs below clkbuf_leaf_1_clk, which also clocks the shifter's clock gate, so the timer credits that buffer as common to both paths.
In 3.0 the gates' branch buffer takes the root buffer's output, because gate and buffer add a stage that the branch must make up, so 117 ps of the macro's clock path lie outside the shared part, against 79 ps in 2.1.
With the macro also clocked later against these registers, each write-data bit needs about 10 ps more hold at FF than in 2.1.
Run 18 (B2), with the posterior macros 5 to 21 ps earlier at FF than run 19, still had 415 buffers, so the arrival alone does not explain the count, and the rest of the cause was not found.

Placement and spare reach
-------------------------

Run 17 placed the gates after the spare step, so the spare step's trial placement did not see them, and 5 AXI read registers ended up to 15.0 um from a cluster (limit 11 um).
With the gates placed before the spare step (trial D) 12 registers were still beyond the reach, the farthest 14.8 um, because the clusters and gates move registers away from their trial places.
A first top-up on the unlegalized global placement added 18 clusters and left 33 registers, most of them placed over macro halos, from where legalization moved them up to 18.8 um.
Run 18 tops up on the legalized placement, for every register beyond 10 um of a cluster: 10 clusters were added, 146 in all, and the farthest register of the final layout is 10.0 um from a cluster.

Named paths
-----------

.. table:: Setup slack at SS of the named paths (``lp/named_paths.tcl``)

   ================= ============ ============ ============ ============
   Path              2.1 placed   3.0 placed   2.1 final    3.0 final
   ================= ============ ============ ============ ============
   hd_ready          74.1 ps      77.6 ps      28.6 ps      22.8 ps
   stop to reads     155.0 ps     85.6 ps      93.6 ps      66.1 ps
   edge-sign reads   468.5 ps     495.7 ps     336.0 ps     337.4 ps
   gate enables      none         257.7 ps     none         115.3 ps
   ================= ============ ============ ============ ============

The placement is the same in runs 18 and 19.
The stop path to the posterior read enables has 8 logic levels in 3.0's netlist against 7 in 2.1's, 555 ps of cell delay against 455, and its last inverter drives the 14 fF wire to the macro pin with a 221 ps transition at placement.
It keeps positive slack but does not hold 2.1's within a few picoseconds, and this is listed as open.

The worst path into each unit on the placed databases of 2.1 and of runs 18 and 19, by ``scripts/unit_paths.tcl`` (``make spare-units`` and ``make lp-units``), at SS with ideal clocks:

.. table:: Worst setup slack into each unit at placement

   ==================== ========== ========== =========
   Unit                 2.1        3.0        Change
   ==================== ========== ========== =========
   governor             +32.0 ps   +4.4 ps    -27.6
   egress ingress       +19.1 ps   +70.1 ps   +51.0
   syndrome             +6.6 ps    +57.0 ps   +50.4
   reverse shifter      +15.8 ps   +44.7 ps   +28.9
   forward shifter      +45.7 ps   +93.3 ps   +47.6
   check lanes          -48.3 ps   -19.0 ps   +29.3
   controller           +58.8 ps   +103.5 ps  +44.7
   check memory         +140.2 ps  +160.5 ps  +20.3
   edge memory          +286.8 ps  +284.0 ps  -2.8
   posterior memories   +155.0 ps  +85.6 ps   -69.4
   chain                +39.1 ps   +55.4 ps   +16.3
   axi                  +115.3 ps  +158.6 ps  +43.3
   outputs              +253.3 ps  +271.5 ps  +18.2
   ==================== ========== ========== =========

Every unit but the governor, the edge-sign memory and the posterior memories gained. The posterior memories' row is the stop path above, and the governor's worst path at placement runs from the syndrome's row_valid through 16 levels, against 11 in 2.1; after routing, neither holds the sign-off's worst path.

.. table:: Worst slack at the macro pins on the flow's final parasitics, setup at SS and hold at FF, one corner a session

   ====================== ========== ========== ========== ==========
   Pins                   2.1 setup  3.0 setup  2.1 hold   3.0 hold
   ====================== ========== ========== ========== ==========
   posterior inputs       +93.6 ps   +66.1 ps   +16.7 ps   +12.8 ps
   posterior outputs      +449.7 ps  +409.4 ps  +155.9 ps  +156.8 ps
   edge-sign inputs       +116.1 ps  +74.3 ps   +15.2 ps   +23.1 ps
   edge-sign outputs      +255.3 ps  +185.1 ps  +162.6 ps  +154.3 ps
   check memory inputs    +38.1 ps   +57.6 ps   +17.6 ps   +25.7 ps
   check memory outputs   +528.6 ps  +521.2 ps  +154.3 ps  +141.2 ps
   ====================== ========== ========== ========== ==========

The global-route congestion map (``img/congestion_lp.png``) has the pattern of 2.1's, densest in the channels between the posterior macros at mid-height and along the macros' north and south edges, with no overflow.

Repair on the routed layout
---------------------------

The routed layouts missed setup by 10 to 32 ps before the repair of ``lp/flow/fill.tcl``, and passed after it.
Run 19's line from ``build/lp/fill/eco.txt``::

   routed setup -20.0 ps, hold 9.3 ps; 2408 nets routed again

A first version repaired on the extraction without writing and reading it back and lost hold (-27 ps in the session, 43,000 resizes); writing and reading the SPEF and a sequence of sizing, swaps and buffer removal fixed it.

Sign-off
--------

.. table:: Sign-off runs of release 3.0

   === ======= ============================= ========= ======== ========= ====== =========================
   Run Commit  Change                        Setup SS  Hold     Power     Cells  Own checks
   === ======= ============================= ========= ======== ========= ====== =========================
   17  b78eb7d B2, gates after the spares    +16.4 ps  +8.2 ps  109.02 mW 49,370 spare reach failed
   18  6b4b1c9 gates before the spares,      +11.5 ps  +7.9 ps  109.43 mW 49,583 scan shift could not run
               top-up clusters                                                   (CKINVDC), rest not run
   19  de17cc4 B4 branch buffers             +11.0 ps  +7.3 ps  109.80 mW 50,226 all passed
   === ======= ============================= ========= ======== ========= ====== =========================

Run 19 gave SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable, and it was recorded with ``--record``.
Its worst setup path is llr_last into ``u_ctrl.post_write_enable[5]`` at SS, and its worst hold path a scan hop into the forward shifter, +7.3 ps at SS and +9.2 ps at FF.
The own checks of ``make lp-checks`` all passed: output clock 229.7 ps (limit 260), spare reach 10.0 um, scan shift of 16 chains, control outputs known, utilization 46.5% at the floorplan, clock tree at SS 247 ps insertion and 55 ps skew with the chain within 3 ps, SLVT 12.9%, Liberty within 2.8 ps of flat timing, abutment, and two copies timed across the chain (+361.2 ps setup, +109.1 ps hold).
The routed layout is ``img/routed_lp.png``.

Release run
-----------

``make signoff`` from a clean clone of commit 8eccbcf, with an empty build folder and an empty home, took 77 min 11 s and ended with exit 0:

.. table:: Verdicts of the release run

   ===================================== ==================================================
   Configuration                         Verdict
   ===================================== ==================================================
   ``signoff/sdfec.toml`` (1.0)          SIGNOFF PASS, 29 passed
   ``signoff/sdfec_eco.toml`` (1.1)      SIGNOFF PASS, 30 passed
   ``signoff/sdfec_1200.toml`` (2.0)     SIGNOFF PASS, 30 passed
   ``signoff/sdfec_1200_spare.toml``     SIGNOFF PASS, 30 passed
   (2.1)
   ``signoff/sdfec_1200_eco.toml`` (2.2) SIGNOFF OPEN, 29 passed, frozen open (``signoff/pending``)
   ``signoff/sdfec_1200_lp.toml`` (3.0)  SIGNOFF PASS, 30 passed, run record 21 of 21
   ===================================== ==================================================

The lock check is not applicable in a clone outside the project's own folder, and ``signoff lock`` passes in it.
Every own check passed on all six layouts, with ``make equiv-eco``, ``make equiv-freeze`` and ``make lp-units-test``.
The final DEFs of 2.0, 2.1 and 2.2 have the sha256 prefixes c0b702a570d0, b8eb90204df4 and 557e819d6a6c, those of runs 10, 15 and 16, and that of 3.0 db8d15141b8f, that of run 19; the committed views of all six releases equal the rebuilt ones, and the checkout stayed clean.

Not done
--------

- The stop path keeps 66.1 ps at the final layout against 93.6 ps in 2.1.
- The hold buffers at the macro inputs are about twice 2.1's, of which the shorter shared clock path explains only part.
- At SS the posterior macros are clocked 4 to 32 ps later than in 2.1; at FF every macro is within 9 ps of 2.1.
