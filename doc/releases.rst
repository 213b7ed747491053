Releases
========

Hiiumaa-SDFEC has ten releases, three of which are offered for integration.

.. table:: Offered releases

   ======= ======== ==================================== ====================================
   Release clk      Slot                                 Supersedes
   ======= ======== ==================================== ====================================
   1.2     1.0 GHz  321.408 x 66.420 um, pins of 1.0     1.0 and 1.1
   3.3     1.2 GHz  321.408 x 66.420 um, pins of 1.0     2.0, 2.1, 2.2 and 3.0
   3.2     1.2 GHz  285.12 x 62.64 um, pin order of 3.0  3.1
   ======= ======== ==================================== ====================================

Each offered release has the same LEF and pin list as the releases that it supersedes, byte for byte, so it takes their place in a row without a change of floorplan or abutment.
Releases 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 are superseded and not for integration (section Superseded releases), and their records, configurations and views stay as released.
Release 1.0 is the design at 1.0 GHz, and release 1.1 adds the LAST_STATUS register to it as an ECO on its routed database.
Release 2.0 is the 1.2 GHz speed grade, release 2.1 the grade with spare cells in its base layers, release 2.2 the first metal-only fix on those spares, release 3.0 the grade's next base layer, with its memory clocks gated, and release 3.1 release 3.0 in an outline 16.3% smaller.
Releases 1.2, 3.3 and 3.2 are 1.1, 3.0 and 3.1 with two RTL faults mended, each laid out anew.
Each release has its own sign-off configuration, build folder and hand-off views, and ``make signoff`` rebuilds and signs off all ten from a clean checkout.
Every figure in this section is that of the release's layout run in ``runs/README.rst``, whose record is named below, unless it names another run.

.. table:: Releases

   ======= ============================= ======= ====== ========================== ================== ==============
   Release Configuration in ``signoff/`` Design  Layout Record in ``runs/``        Build folder       Views
   ======= ============================= ======= ====== ========================== ================== ==============
   1.0     ``sdfec.toml``                e718e97 run 5  ``10_release.rst``         ``build/flow``     ``views/``
   1.1     ``sdfec_eco.toml``            429a9a1 run 6  ``11_eco_last_status.rst`` ``build/eco``      ``views/1.1/``
   1.2     ``sdfec_mend.toml``           50d3a0c run 26 ``28_mend_1_2.rst``        ``build/mend12``   ``views/1.2/``
   2.0     ``sdfec_1200.toml``           e6911c6 run 10 ``14_grade_layout.rst``    ``build/grade``    ``views/2.0/``
   2.1     ``sdfec_1200_spare.toml``     22d3f95 run 15 ``16_spare_layout.rst``    ``build/spare``    ``views/2.1/``
   2.2     ``sdfec_1200_eco.toml``       ea1852d run 16 ``18_freeze_eco.rst``      ``build/freeze``   ``views/2.2/``
   3.0     ``sdfec_1200_lp.toml``        de17cc4 run 19 ``19_lp_layout.rst``       ``build/lp``       ``views/3.0/``
   3.1     ``sdfec_1200_compact.toml``   b87cb96 run 23 ``25_compact_layout.rst``  ``build/compact``  ``views/3.1/``
   3.2     ``sdfec_1200_mend.toml``      e849564 run 24 ``27_mend_layout.rst``     ``build/mend``     ``views/3.2/``
   3.3     ``sdfec_1200_lp_mend.toml``   0ad64e3 run 27 ``29_mend_3_3.rst``        ``build/mend33``   ``views/3.3/``
   ======= ============================= ======= ====== ========================== ================== ==============

Release 1.0
-----------

Release 1.0 is the design at commit e718e97, recorded in ``runs/10_release.rst``, and its figures are those of run 5 of ``runs/README.rst``.
The RTL of 1.0 is frozen at commit 0e19781, and the outline is fixed at 321.408 by 66.420 um.
``signoff/sdfec.toml`` signs it off, and its hand-off views stand in ``views/``.

Release 1.0 is superseded by release 1.2 and is not for integration (section Superseded releases).

Release 1.1
-----------

Release 1.1 is release 1.0 with the LAST_STATUS register (offset 0x090 in ``doc/interface.rst``), made as an ECO on the routed 1.0 database (``doc/plan.rst``, Engineering changes).
Its design is commit 429a9a1, where the RTL, constraints and flow scripts of 1.0 are unchanged and the change is ``eco/last_status.patch`` with the scripts in ``eco/``.
``signoff/sdfec_eco.toml`` signs it off, its figures are those of run 6 (``runs/11_eco_last_status.rst``), and its views stand in ``views/1.1/``.

The ECO takes the whole cone of the AXI read path, 779 gates added and 631 removed for one register (design review, finding 20).
A change that kept the 1.0 read multiplexer and added a last select stage would need far fewer cells, and a metal-only change of this size would not fit in spare cells.

Release 1.1 is superseded by release 1.2 and is not for integration (section Superseded releases).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade.
It has the function of 1.1 with clk at 0.833 ns and axi_clk at 1.666 ns and is laid out in full from synthesis in the slot of 1.0, with the same outline, pins and pin order (``doc/plan.rst``, Speed grade 1.2 GHz).
Its RTL is that of 1.1 with ``grade/speed_1200.patch``, and ``signoff/sdfec_1200.toml`` signs it off.
Its figures are those of run 10 (``runs/14_grade_layout.rst``), the layout of commit e6911c6, whose flow inputs the later commits of 2.0 leave unchanged.
The grade builds from copies and from the files of ``grade/`` and ``tools/grade/``, so the inputs of 1.0 and 1.1 are unchanged by it.
Its views stand in ``views/2.0/``.

Release 2.0 is superseded by release 3.3 and is not for integration (section Superseded releases).

Release 2.1
-----------

Release 2.1 is release 2.0 with 136 clusters of spare cells in its base layers.
It has the same RTL, function, clocks, constraints, outline, pins and pin order, and it is laid out anew by the grade's flow with the spare step after the first global placement (``doc/plan.rst``, Spare cells).
It is the grade's base for a later fix in the metal and via layers alone, whose spare list is ``views/2.1/sdfec_spares.csv`` (``doc/integration.rst``, Release 2.1).
``signoff/sdfec_1200_spare.toml`` signs it off, and its figures are those of run 15 (``runs/16_spare_layout.rst``), the layout of commit 22d3f95.
It builds in ``build/spare`` from the grade's copies with the files of ``spare/`` on top, so the inputs of 2.0 are unchanged by it.
Its views stand in ``views/2.1/``.

Release 2.1 has 136 spare clusters and 1,632 spare cells against the plan's estimate of about 100 and 1,200, since the spine needs the 15 um lattice nearly everywhere for every register to lie within 11 um of a cluster.
Its SLVT share is 8.3% against the plan's estimate of about 11%.
A fix inside a lane may add one gate level of a lane cluster, except on the paths into 3 lane endpoints with less than 30 ps of setup slack (``doc/plan.rst``, Spare cells).
Release 2.2 is the only metal-only fix made on it so far.

Hold repair put 71 buffers and an inverter on the scan outputs of spare flops in run 15, since the flops are left free of dont_touch for the clock tree builder.
The floorplan and scan check holds each spare flop's cell, place, clock and chain, but not what its scan hop carries.

Release 2.1 is superseded by release 3.3 and is not for integration (section Superseded releases).

Release 2.2
-----------

Release 2.2 is release 2.1 with the FREEZE register at 0x004 (``doc/interface.rst``, Release 2.2), made in the metal and via layers alone on the routed 2.1 layout with 41 of 2.1's spare cells (``doc/plan.rst``, Metal-only ECO).
Its RTL is the grade's with ``eco/freeze/counter_freeze.patch``, and the edit list, the reference netlist and the layout stage are the scripts of ``eco/freeze/``.
``signoff/sdfec_1200_eco.toml`` signs it off, and its figures are those of run 16 (``runs/18_freeze_eco.rst``), the layout of commit ea1852d, which the later commits of 2.2 leave unchanged.
Its views stand in ``views/2.2/``.

Its sign-off is OPEN on one item, the frozen check of M1, so release 2.2 is not signed off (``signoff/pending``).
The check counts each of the new VIA12 cuts onto the spares' M1 pins as a change of M1, though the merged M1, M1.PIN and V0 shapes of its GDS equal 2.1's and no M1 wire changed.
The item stands as a 'tool:' row in ``signoff/pending``, signoff 1.6d reads the layers the same way, and ``eco/freeze/gds_compare.py`` stands in for the check.
The row was tried again with signoff 1.6d on a fresh ``make freeze-views`` (DEF prefix 557e819d6a6c, run 16's), which gave SIGNOFF OPEN with 30 checks passed and the frozen check at 6 of 7 items, its M1 item counting the 82 new VIA12 cuts.

Its timing models are the hand-off's with each input check set to the timer's own margin, because the model writer reads one long net of the change 28 ps slower than the timer (``runs/18_freeze_eco.rst``, Liberty match).
Each check is moved to the timer's margin at the tables' first point, so the writer's slope over the slews stays, and hd_ready setup reads 3.4 ps optimistic at SS against flat timing.
The models of 1.0 to 2.1 are the writer's own, and in 2.1 its write-address checks are up to 2.23 ps pessimistic, inside the 10 ps limit.

Release 2.2 takes 2 flops and 39 gates against the plan's 20 to 35 gates, because FREEZE drives the LAST_STATUS terms 190 um away through four buffers and the event registers keep an ungated beat of their own.
Its hd_ready paths into the event registers lost 55 ps of setup against 2.1 through the beat's spare gates, and sign-off setup is +25.3 ps against +28.6 ps.
The clusters grid041 and grid022 are left unused, where the router could not close the spacing at the cluster.

The edit list of 2.2 and the equivalence of its reference netlist need 2.1's routed layout and its sign-off timing, which take CI past its time, so they run in ``make signoff``, and CI runs 2.2's bench and unit tests alone.

Release 2.2 is superseded by release 3.3 and is not for integration (section Superseded releases).

Release 3.0
-----------

Release 3.0 is the grade's next base layer.
It has the function of 2.2, FREEZE included, in its RTL, and a clock gate on each of the 19 macro clock pins, opened by its port's enable, so that the workload takes 109.8 mW against 127.2 mW in 2.1 (``doc/plan.rst``, Gated memory clocks).
Ports, registers, clocks, constraints, outline, pins and pin order are those of 2.2, and it is laid out in full from synthesis by 2.1's flow with the files of ``lp/`` (``make lp``, folder ``build/lp``).
Its RTL is the grade's with ``eco/freeze/counter_freeze.patch`` and ``lp/memory_clocks.patch``, and ``signoff/sdfec_1200_lp.toml`` signs it off.
Its figures are those of run 19 (``runs/19_lp_layout.rst``), the layout of commit de17cc4, and of ``make lp-checks`` on it.
The later commits of 3.0 leave its layout unchanged.
Up to commit 46ede5c they change documents, records and the report scripts of ``make lp-records`` alone, and commit 4b6678d adds scan-shift timing models to its views (``runs/22_shift_views_3_0.rst``).
Its views stand in ``views/3.0/``, the shift models beside the func ones.

Release 3.0 has 146 spare clusters against 2.1's 136, because 10 were added after the timing-driven placement for registers that the clusters and gates had moved beyond 10 um of one (``doc/plan.rst``, Gated memory clocks).
Its SLVT share is 12.9% against 8.3% in 2.1, from the repair on the routed layout.

A mutant of 3.0 that only holds a memory clock gate open changes power and no port, so it survives the bench, and none was in the default draw.
The default draw's new survivor, a stuck write enable at a posterior macro masked by its write gate, is shown by the unit bench ``lp/units/tb_memory_clocks.sv`` (``tb/README.rst``, Release 3.0).

The stop path and the hold buffers at the macro inputs of 3.0 are recorded in ``runs/19_lp_layout.rst``, and their causes in ``runs/21_hold_and_stop_path.rst`` (``make lp-records-hold``).
Run 19 has 447 hold buffers at the macro inputs against 225 in 2.1.
On the extraction its posterior write data need only 11.1 ps more delay than 2.1's, but the global-route stage repaired hold on its own estimate, which clocks posterior macros 5 to 7 about 60 ps later than the extraction does, so those macros keep 72 to 81 ps of hold slack at FF on the signed-off layout.
At SS the posterior macros are clocked 4 to 32 ps later than in 2.1, and at FF every macro is within 9 ps of 2.1 (``runs/19_lp_layout.rst``).
The stop path keeps 85.6 ps of setup slack at placement against 155.0 ps, and its hd_ready paths keep 2.1's slack within 6 ps.
On the final layout the stop path keeps 66.1 ps of setup slack at SS against 93.6 ps in 2.1 because six of those buffers lie on posterior 5's read address, while posterior 7's read enable keeps 96.7 ps against 93.6 ps.
Its extra logic level at placement (8 cells against 7) is a second buffer that the timing-driven placement put on the abort term's 21-load net, and synthesis built the same cone in both releases.
Release 3.1 repairs the macro inputs' hold on the routed layout's extraction, and the abort term is still not registered for each read group.

Release 3.0 is superseded by release 3.3 and is not for integration (section Superseded releases).

Release 3.1
-----------

Release 3.1 is release 3.0 in an outline of 285.12 x 62.64 um (17,860 um2 against 21,348 um2), for a top that wants its row of eight copies shorter (``doc/plan.rst``, Compact outline).
Its RTL is 3.0's patched source with no patch of its own, its ports, registers, clocks, constraints, pin names and pin order are 3.0's, and it is laid out in full from synthesis by 3.0's flow with the files of ``compact/`` (``make compact``, folder ``build/compact``).
The flow repairs hold at the macro inputs on the routed extraction alone, which the trial of run 20 proved on 3.0's outline (``runs/23_hold_repair_3_1.rst``), and the outline was chosen from the trials of runs 21 and 22 (``runs/24_outline_trials_3_1.rst``).
``signoff/sdfec_1200_compact.toml`` signs it off, and its figures are those of run 23 (``runs/25_compact_layout.rst``), the layout of commit b87cb96, and of ``make compact-checks`` on it.
Its views stand in ``views/3.1/``, with the netlist and the SDC of each mode, and the GDS and the SPEF of each corner given by their digests.

Release 3.1 has 82 hold buffers at the macro inputs against 447 in 3.0, and its stop path keeps 109.0 ps against 66.1 ps.
It has 145 spare clusters, and its SLVT share is 10.4%.
A 3.1 copy does not abut a 3.0 copy, since its chain pins stand 1.92 um lower and its height differs (``doc/integration.rst``, Release 3.1).

Release 3.1 is superseded by release 3.2 and is not for integration (section Superseded releases).

Release 3.2
-----------

Release 3.2 is release 3.1 with the two RTL mends of section Superseded releases.
Its ingress loads from beat 0 after every core reset, a codeword cut by a reset is dropped by the early-last rule and counts one framing error, and its status takes the cap of the stop decision's own sample (``doc/interface.rst``).

Its RTL is 3.1's with ``mend/framing_status.patch`` (the ingress's reset value and a 4-bit register of the decision's cap) and its bench 3.1's with ``mend/bench.patch``, which extends the framing and governor runs so that both fail on 3.1's RTL and pass on 3.2's (``runs/27_mend_layout.rst``).
It is laid out anew from synthesis by 3.1's flow and settings in 3.1's outline (``make mend``, folder ``build/mend``), and its frozen table keeps 3.1's ports, pin shapes, pin order and outline, so a row of 3.2 copies takes 3.1's pin positions and M8 plan.
``signoff/sdfec_1200_mend.toml`` signs it off, and its figures are those of run 24 (``runs/27_mend_layout.rst``), the layout of commit e849564, and of ``make mend-checks`` on it.
Its views stand in ``views/3.2/``, with 3.1's LEF and pin list byte for byte, and the GDS and the SPEF of each corner given by their digests.
No ECO script or metal change was made for 3.2, so none stands in the tree for it.

Release 3.2 has 76 hold buffers at the macro inputs against 3.1's 82, its stop path keeps 129.9 ps against 109.0 ps, it has 148 spare clusters, and its SLVT share is 9.7%.
Setup at SS keeps 19.3 ps against 26.1 ps in 3.1, at hd_ready into the egress buffer, and hold at FF 7.6 ps against 5.4 ps.

Release 3.3
-----------

Release 3.3 is release 3.0 with the RTL and bench of release 3.2, which are 3.0's patched source with ``mend/framing_status.patch`` and ``mend/bench.patch``, since 3.1 added no patch.
It is laid out anew from synthesis by 3.0's flow and settings in 3.0's outline (``make mend33``, folder ``build/mend33``), and its frozen table keeps 3.0's ports, pin shapes, pin order and outline, so a 3.3 copy takes the place of a copy of 1.0 to 3.0 with 3.0's M8 plan.
Its fill stage (``mend/flow33/fill.tcl``) repairs hold and setup on the routed extraction by the routed repair step of 3.1 at 3.1's hold margin of 10 ps, where 3.0's repaired setup alone, because the first layout, run 25, kept 8.4 ps of hold at scan_in[0] on the flow's extraction and the sign-off read it at -0.2 ps (``runs/29_mend_3_3.rst``).
``signoff/sdfec_1200_lp_mend.toml`` signs it off, and its figures are those of run 27, the layout of commit 0ad64e3, and of ``make mend33-checks`` on it.
Its views stand in ``views/3.3/``, 3.2's set with 3.0's LEF and pin list byte for byte, and the GDS and the SPEF of each corner given by their digests.

Release 3.3 keeps setup at SS of 32.6 ps against 3.0's 11.0 ps, and hold at FF of 7.0 ps, at scan_in[12], against 9.2 ps.
It has 312 hold buffers at the macro inputs against 3.0's 447, since its placement and global route repair them as 3.0's do, 144 spare clusters against 146, and an SLVT share of 9.5% against 12.9%.
Its stop path was not traced.

Release 1.2
-----------

Release 1.2 is release 1.1 with the two RTL mends, ``mend/framing_status.patch`` applied after ``eco/last_status.patch``, at 1.0 GHz.
Its bench is 1.1's with ``mend/bench_1_2.patch``, 3.2's additions carried to 1.1's bench, which has no FREEZE, and its eleven runs are 1.1's (``runs/28_mend_1_2.rst``).
It is laid out anew from synthesis by 1.0's flow and settings in 1.0's outline (``make mend12``, folder ``build/mend12``), and its frozen table keeps 1.0's ports, pin shapes, pin order and outline, so a 1.2 copy takes the place of a 1.0 or 1.1 copy with 1.0's M8 plan.
``signoff/sdfec_mend.toml`` signs it off against the limits of 1.0, and its figures are those of run 26, the layout of commit 50d3a0c, and of ``make mend12-checks`` on it.
Its views stand in ``views/1.2/``: 1.0's set with shift timing models, the netlist, the SDC of each mode and the digests of the GDS and the SPEF of each corner, and with 1.0's LEF and pin list byte for byte.
It has no spare cells, as 1.0 and 1.1 have none.

Release 1.2 keeps setup at SS of 61.4 ps against 1.1's 43.1 ps and hold at FF of 10.7 ps against 12.5 ps, and draws 110.9 mW in the workload, as 1.1 does.

Superseded releases
-------------------

Releases 1.0 to 3.1 keep two faults of the RTL, so they are not for integration.
After a core reset, power-up included, their ingress discards every beat up to and including the next llr_last, so a source that starts its stream, or goes on after a reset of the block alone, loses its first correctly framed codeword, and no error is counted.
Their status beat takes the cap in force in the stop cycle, one edge after the stop decision's sample, so a CONTROL write or an AXI reset that completes at the edge that ends cycle 150 gives a status cap, and a LAST_STATUS, that did not stop the codeword.
Their configurations, records and views stay as released, and ``make signoff`` still rebuilds and signs them off.

Targets and measured results
----------------------------

The tables give each target of the specification, with its limit, against the figures of every release.
The slacks are at each release's own clocks, those of the first row.

.. table:: Targets and measured results, releases 1.0 to 2.0

   ============================= ================== ======================== ======================== ======================== ==========================
   Target                        Limit              1.0, run 5               1.1, run 6               2.0, run 10              Measured by
   ============================= ================== ======================== ======================== ======================== ==========================
   clk and axi_clk               as specified       1.000 ns, 2.000 ns       1.000 ns, 2.000 ns       0.833 ns, 1.666 ns       sign-off limits
   workload codeword spacing     614 cycles         517 cycles               517 cycles               517 cycles               sign-off bench
   iteration                     176 cycles         151 cycles               151 cycles               151 cycles               sign-off bench
   swap                          24 cycles          20 cycles                20 cycles                20 cycles                sign-off bench
   chain                         2 cycles           2 cycles                 2 cycles                 2 cycles                 sign-off bench
   setup at SS, func             0 ps               +42.5 ps                 +43.1 ps                 +26.8 ps                 sign-off
   hold at FF, func              0 ps               +11.9 ps                 +12.5 ps                 +10.6 ps                 sign-off
   setup and hold, shift         0 ps               +445.9 ps, +11.9 ps      +445.9 ps, +12.5 ps      +421.7 ps, +10.6 ps      sign-off
   output setup at SS            0 ps               +266.4 ps                +179.5 ps                +114.3 ps                sign-off
   output register insertion     about 260 ps (G1)                                                    235.4 ps at SS           own output clock check
   clock insertion, every corner 350 ps             254 ps at SS (mean 234)  254 ps at SS (mean 234)  262 ps at SS (mean 229)  own clock check, sign-off
   clock skew                    80 ps              33 ps (50 over flops)    33 ps (50 over flops)    33 ps (63 over flops)    sign-off, own clock check
   chain register spread         25 ps              2 ps                     2 ps                     2 ps                     own clock check
   static IR drop                2% per rail        1.35% VDD, 1.08% VSS     1.35% VDD, 1.08% VSS     1.52% VDD, 1.21% VSS     sign-off
   SLVT share                    28% of cells       4.2%                     4.3%                     8.2%                     own check
   routing layers                M1 to M7           M2 to M7, pins on M7     M2 to M7, pins on M7     M2 to M7, pins on M7     sign-off routing
   DRC, LVS                      clean              clean, DRC on 130 of 231 clean, DRC on 198 of 231 clean, DRC on 170 of 231 sign-off, DRC draws
                                                    windows                  windows                  windows
   placed cells                  about 50,000       46,748                   47,011                   46,245                   sign-off
   outline                       about 5:1, 46%     321.4 x 66.4 um, 46.4%   the same                 the same, 46.5%          fixed at freeze, own check
   line and branch coverage      90%                100%, 99.1%              100%, 99.2%              100%, 99.6%              sign-off
   mutants caught                26 of 30, 14 of 20 29 of 30, 20 of 20       29 of 30, 19 of 20       29 of 30, 20 of 20       sign-off
   power in the workload         none               110.8 mW (macros 84.9)   110.9 mW (macros 84.9)   127.0 mW (macros 95.2)   sign-off
   Liberty against flat timing   10 ps              1.1, 0.7, 0.8 ps         0.9, 0.6, 0.7 ps         2.0, 1.3, 1.1 ps         make check-liberty
   two copies, chain setup       0 ps               +548.0 ps at SS          +548.1 ps                +366.5 ps                make check-pair-timing
   two copies, chain hold        0 ps               +96.0 ps at FF           +95.8 ps                 +104.8 ps                make check-pair-timing
   clock offset between copies   none               95.9 ps late, 547.9 ps   95.8 ps late, 548.1 ps   104.8 ps late, 366.4 ps  make check-pair-timing
                                                    early                    early                    early
   abutment                      pin for pin        21 of 21 chain pins      21 of 21 chain pins      21 of 21 chain pins      make check-abutment
   ============================= ================== ======================== ======================== ======================== ==========================

.. table:: Targets and measured results, releases 2.1 to 3.0

   ============================= ================== ======================== ======================== ======================== ==========================
   Target                        Limit              2.1, run 15              2.2, run 16              3.0, run 19              Measured by
   ============================= ================== ======================== ======================== ======================== ==========================
   clk and axi_clk               as specified       0.833 ns, 1.666 ns       0.833 ns, 1.666 ns       0.833 ns, 1.666 ns       sign-off limits
   workload codeword spacing     614 cycles         517 cycles               517 cycles               517 cycles               sign-off bench
   iteration                     176 cycles         151 cycles               151 cycles               151 cycles               sign-off bench
   swap                          24 cycles          20 cycles                20 cycles                20 cycles                sign-off bench
   chain                         2 cycles           2 cycles                 2 cycles                 2 cycles                 sign-off bench
   setup at SS, func             0 ps               +28.6 ps                 +25.3 ps                 +11.0 ps                 sign-off
   hold at FF, func              0 ps               +12.1 ps                 +12.1 ps                 +9.2 ps (+7.3 at SS)     sign-off
   setup and hold, shift         0 ps               +408.1 ps, +12.1 ps      +408.1 ps, +12.1 ps      +416.3 ps, +9.2 ps       sign-off
   output setup at SS            0 ps               +105.3 ps                +102.3 ps                +109.6 ps                sign-off
   output register insertion     about 260 ps (G1)  234.5 ps at SS           234.6 ps at SS           229.7 ps at SS           own output clock check
   clock insertion, every corner 350 ps             245 ps at SS (mean 222)  245 ps at SS (mean 222)  247 ps at SS             own clock check, sign-off
   clock skew                    80 ps              28 ps (57 over flops)    28 ps (57 over flops)    55 ps over flops         sign-off, own clock check
   chain register spread         25 ps              6 ps                     6 ps                     3 ps                     own clock check
   static IR drop                2% per rail        1.53% VDD, 1.42% VSS     1.53% VDD, 1.42% VSS     1.25% VDD, 1.11% VSS     sign-off
   SLVT share                    28% of cells       8.3%                     8.3%                     12.9%                    own check
   routing layers                M1 to M7           M2 to M7, pins on M7     M2 to M7, pins on M7     M2 to M7, pins on M7     sign-off routing
   DRC, LVS                      clean              clean, DRC on 137 of 231 clean, DRC on all 50     clean, DRC on 146 of 231 sign-off, DRC draws
                                                    windows                  windows of changed nets, windows
                                                                             173 of 231
   placed cells                  about 50,000       48,388 (1,632 spare)     48,388 (41 spares used)  50,226 (1,752 spare)     sign-off
   outline                       about 5:1, 46%     the same, 46.5%          the same, 46.5%          the same, 46.5%          fixed at freeze, own check
   line and branch coverage      90%                100%, 99.6%              100%, 99.6%              100%, 99.6%              sign-off
   mutants caught                26 of 30, 14 of 20 29 of 30, 20 of 20       29 of 30, 20 of 20       28 of 30, 20 of 20       sign-off
   power in the workload         none               127.2 mW (macros 95.2)   127.2 mW (macros 95.2)   109.8 mW (macros 76.8)   sign-off
   Liberty against flat timing   10 ps              2.2, 1.7, 1.9 ps         3.4, 3.2, 2.0 ps         2.2, 2.8, 2.6 ps         make check-liberty
   two copies, chain setup       0 ps               +307.3 ps                +307.6 ps                +361.2 ps                make check-pair-timing
   two copies, chain hold        0 ps               +117.6 ps                +117.3 ps                +109.1 ps                make check-pair-timing
   clock offset between copies   none               117.6 ps late, 307.3 ps  117.3 ps late, 307.5 ps  109.0 ps late, 361.2 ps  make check-pair-timing
                                                    early                    early                    early
   abutment                      pin for pin        21 of 21 chain pins      21 of 21 chain pins      21 of 21 chain pins      make check-abutment
   ============================= ================== ======================== ======================== ======================== ==========================

.. table:: Targets and measured results, releases 3.1 and 3.2

   ============================= ================== ======================== ======================== ==========================
   Target                        Limit              3.1, run 23              3.2, run 24              Measured by
   ============================= ================== ======================== ======================== ==========================
   clk and axi_clk               as specified       0.833 ns, 1.666 ns       0.833 ns, 1.666 ns       sign-off limits
   cycles                        614, 176, 24, 2    517, 151, 20, 2          517, 151, 20, 2          sign-off bench
   setup at SS, func             0 ps               +26.1 ps                 +19.3 ps                 sign-off
   hold at FF, func              0 ps               +5.4 ps (+14.6 at SS)    +7.6 ps (+20.5 at SS)    sign-off
   setup and hold, shift         0 ps               +436.0 ps, +5.4 ps       +424.0 ps, +7.6 ps       sign-off
   output setup at SS            0 ps               +96.0 ps                 +101.3 ps                sign-off
   output register insertion     about 260 ps (G1)  240.2 ps at SS           228.4 ps at SS           own output clock check
   clock insertion, every corner 350 ps             244 ps at SS             234 ps at SS             own clock check, sign-off
   clock skew                    80 ps              24 ps (40 over flops)    27 ps (45 over flops)    sign-off, own clock check
   chain register spread         25 ps              13 ps                    3 ps                     own clock check
   static IR drop                2% per rail        0.87% VDD, 0.92% VSS     0.88% VDD, 1.04% VSS     sign-off
   SLVT share                    28% of cells       10.4%                    9.7%                     own check
   routing layers                M1 to M7           M2 to M7, pins on M7     M2 to M7, pins on M7     sign-off routing
   DRC, LVS                      clean              clean, DRC on 173 of 203 clean, DRC on 174 of 203 sign-off, DRC draws
                                                    windows                  windows
   placed cells                  about 50,000       47,565                   47,395                   sign-off
   die                           17,500 to 18,000   285.12 x 62.64 um,       the same                 goals of each
                                 um2, 4.5 to 5:1    17,860 um2, 4.55 to 1                             configuration
   utilization                   55% at floorplan   55.7%, 65.0% final       55.7%, 65.0% final       own utilization check
   line and branch coverage      90%                100%, 99.6%              100%, 99.6%              sign-off
   mutants caught                26 of 30, 14 of 20 28 of 30, 20 of 20       28 of 30, 20 of 20       sign-off
   power in the workload         112 mW             109.2 mW                 108.8 mW                 sign-off
   Liberty against flat timing   10 ps              1.8, 1.1, 1.0 ps (func   0.6, 0.5, 0.4 ps (func   own Liberty checks
                                                    and shift)               and shift)
   two copies, chain setup       0 ps               +429.2 ps                +298.2 ps                own pair timing check
   two copies, chain hold        0 ps               +93.3 ps                 +134.8 ps                own pair timing check
   clock offset between copies   none               93.2 ps late, 429.2 ps   134.7 ps late, 298.1 ps  own pair timing check
                                                    early                    early
   abutment                      pin for pin        21 of 21 chain pins      21 of 21 chain pins      own abutment check
   spare clusters                about 100 (plan)   145                      148                      own floorplan check
   hold buffers at macro inputs  none               82 (3.0: 447)            76                       make compact-records
   ============================= ================== ======================== ======================== ==========================

.. table:: Targets and measured results, releases 1.2 and 3.3

   ============================= ================== ======================== ======================== ==========================
   Target                        Limit              1.2, run 26              3.3, run 27              Measured by
   ============================= ================== ======================== ======================== ==========================
   clk and axi_clk               as specified       1.000 ns, 2.000 ns       0.833 ns, 1.666 ns       sign-off limits
   cycles                        614, 176, 24, 2    517, 151, 20, 2          517, 151, 20, 2          sign-off bench
   setup at SS, func             0 ps               +61.4 ps                 +32.6 ps                 sign-off
   hold at FF, func              0 ps               +10.7 ps (+19.4 at SS)   +7.0 ps (+24.3 at SS)    sign-off
   setup and hold, shift         0 ps               +425.5 ps, +10.7 ps      +421.0 ps, +7.0 ps       sign-off
   output setup at SS            0 ps               +271.0 ps                +107.9 ps                sign-off
   output register insertion     about 260 ps (G1)                           227.6 ps at SS           own output clock check
   clock insertion, every corner 350 ps             253 ps at SS             242 ps at SS             own clock check, sign-off
   clock skew over flops         80 ps              55 ps                    39 ps                    own clock check
   chain register spread         25 ps              3 ps                     2 ps                     own clock check
   static IR drop                2% per rail        1.55% VDD, 1.08% VSS     1.32% VDD, 1.00% VSS     sign-off
   SLVT share                    28% of cells       3.6%                     9.5%                     own check
   routing layers                M1 to M7           M2 to M7, pins on M7     M2 to M7, pins on M7     sign-off routing
   DRC, LVS                      clean              clean, DRC on 142 of     clean, DRC on 142 of     sign-off, DRC draws
                                                    231 windows              231 windows
   placed cells                  about 50,000       47,552                   48,455 (1,728 spare)     sign-off
   outline                       about 5:1, 46%     321.4 x 66.4 um, 46.5%   the same, 46.5%          fixed at freeze, own check
   line and branch coverage      90%                100%, 99.2%              100%, 99.6%              sign-off
   mutants caught                26 of 30, 14 of 20 29 of 30, 19 of 20       28 of 30, 20 of 20       sign-off
   power in the workload         none (1.2), 112 mW 110.9 mW                 108.9 mW                 sign-off
                                 (3.3)
   Liberty against flat timing   10 ps              1.1, 1.4, 1.4 ps (func   1.2, 1.3, 1.5 ps (func   own Liberty checks
                                                    and shift)               and shift)
   two copies, chain setup       0 ps               +590.7 ps                +382.3 ps                own pair timing check
   two copies, chain hold        0 ps               +92.5 ps                 +91.5 ps                 own pair timing check
   clock offset between copies   none               92.5 ps late, 590.7 ps   91.4 ps late, 382.3 ps   own pair timing check
                                                    early                    early
   abutment                      pin for pin        21 of 21 chain pins      21 of 21 chain pins      own abutment check
   spare clusters                about 100 (plan)   none                     144                      own floorplan check
   hold buffers at macro inputs  none               266                      312 (3.0: 447)           lp/hold_buffers.py
   ============================= ================== ======================== ======================== ==========================

.. table:: Spare cells and engineering changes

   ========================= ================ ========== ================ ================== ================ ===================
   Target                    Limit            1.1, run 6 2.1, run 15      2.2, run 16        3.0, run 19      Measured by
   ========================= ================ ========== ================ ================== ================ ===================
   spare clusters            about 100 (plan)            136, 1,632 cells 136, 41 cells used 146, 1,752 cells own floorplan check
                                                         (192.3 um2)      in 13 clusters     (206.5 um2)
   register to a spare       about 11 um                 10.6 um          10.6 um            10.0 um          own floorplan check
   cells added by the ECO    952              894                         0                                   sign-off frozen
   cells moved by the ECO    0                0                           0                                   sign-off frozen
   nets rerouted by the ECO  87 (2.2)                                     87                                  sign-off frozen
   layers changed by the ECO no base layer                                V1 to V6, M2 to M7                  own GDS comparison
   ========================= ================ ========== ================ ================== ================ ===================

The planned size is about 50,000 placed cells.
The limits' figure of 100,000 cells is the specification's ceiling, set at twice the planned count because synthesis settings alone move the count by half, and every release meets the plan.
The Liberty, coverage, two-copy and DRC figures name their corners and windows as in the 1.0 column of the first table, with the corners SS, TT and FF in that order.
The spare clusters' figures are those of the floorplan and scan check on the final layout of run 15 (``make spare-checks``), and the plan's estimate of about 100 clusters is explained in ``doc/plan.rst``, section Spare cells.
The ECO rows name the goals of each release's own configuration.
Release 1.1 allows 952 cells added, and 2.2 none added, removed, moved or resized, with at most 87 nets rerouted, the 85 that its edit list changes and two held nets released beside them (``signoff/sdfec_1200_eco.toml``).
The figures of 3.0 are those of run 19 and ``make lp-checks`` on its layout, its hold at FF with the worst over every corner (at SS) in brackets, and its power row set against 2.1's 127.2 mW.
Its DRC figure is that of the draws in ``runs/20_drc_windows_3_0.rst``.
The figures of 2.2 are those of run 16 and ``make freeze-checks`` on its layout, the Liberty figures with the timing models of ``eco/freeze/model_fix.py``.
Its layers are from ``eco/freeze/gds_compare.py`` on the 2.1 and 2.2 GDS.
The figures of 3.2 are those of run 24 and ``make mend-checks`` on its layout, and its DRC figure is that of the draws in ``runs/27_mend_layout.rst``.
The figures of 1.2 and 3.3 are those of runs 26 and 27 and of ``make mend12-checks`` and ``make mend33-checks``, and their DRC figures are those of the draws in their records.

DRC windows
-----------

The DRC deck runs on a sample of 47 of the 231 windows of the die in each sign-off run (41 of 203 on the die of 3.1 and 3.2), and the draw favours windows with many cells.
Further draws were run on each release, with the results below.
The 33 windows left on 1.1 hold fill and taps alone or lie under the memories, which are black boxes in the GDS.

.. table:: DRC draws

   ======= ===== ============================== ======================== ================ =======================================
   Release Draws Checked                        Left                     Result           Record
   ======= ===== ============================== ======================== ================ =======================================
   1.0     5     130 windows                                             no judged marker ``runs/09_drc_draws.rst``
   1.1     17    198 windows                    33 windows               no judged marker ``runs/12_drc_windows_1_1.rst``
   2.0     9     170 windows                    61 windows               no judged marker ``runs/15_drc_windows_2_0.rst``
   2.1     5     137 windows                    94 windows, 36 of the    no judged marker ``runs/17_drc_windows_2_1.rst``
                                                136 spare clusters among
                                                them
   2.2     13    173 windows, all 50 that its   58 windows               no judged marker ``runs/18_freeze_eco.rst``, DRC windows
                 changed nets cross among them
   3.0     6     146 windows, every window that 85 windows               no judged marker ``runs/20_drc_windows_3_0.rst``
                 holds a memory clock gate
                 among them
   3.1     13    173 of 203 windows, every      30 windows, 11 of them   no judged marker ``runs/26_drc_windows_3_1.rst``
                 window that holds a memory     under macros of the
                 clock gate among them          spine
   3.2     15    174 of 203 windows, every      29 windows, one branch   no judged marker ``runs/27_mend_layout.rst``
                 window that holds a memory     buffer of the memory
                 clock gate among them          clocks among them
   1.2     5     142 of 231 windows             89 windows               no judged marker ``runs/28_mend_1_2.rst``
   3.3     6     142 of 231 windows             89 windows, window 142   no judged marker ``runs/29_mend_3_3.rst``
                                                with a memory clock gate
                                                in 3.0 among them
   ======= ===== ============================== ======================== ================ =======================================

Mutant survivors
----------------

Eight mutants of the 1.0 and 1.1 draws survive the bench, and the grade's draw has one, the same fault as a survivor of 1.0, which 3.0's draw leaves too.
The draws of 3.2 and 3.3 leave the two survivors of 3.0's draw, that fault and a posterior write enable stuck at 1 behind its write gate (``tb/README.rst``, Release 3.0), and that of 1.2 the two survivors of 1.1's default draw, the same lane fault and control mutant 111.
Each changes internal state that no port or register of the specification can show, as ``tb/README.rst`` argues for each, and the sign-off could not prove them equivalent.

Equivalence of the final netlist
--------------------------------

The sign-off's equivalence of the RTL and the final netlist rests on 20,000 random cycles for a few compare points of u_governor.group_count, whose final netlist its synthesized one matches at every point.
There are 9 such points in 1.0 and 1.1, 13 in 1.2, 6 in 2.0, 7 in 2.1, 5 in 3.0 and 3.1, 8 in 3.2 and 6 in 3.3.
The netlist-to-netlist equivalence of 1.1 proves every point, because the ECO keeps the 1.0 gates of every unchanged cone.

Release runs
------------

Each release run is ``make signoff`` from a clean clone of the commit named, with an empty build folder (and an empty home where the table says so), outside any other folder of the project.
No release run covers releases 1.2 and 3.3 yet, and their verdicts are those of their own sign-off runs in ``runs/28_mend_1_2.rst`` and ``runs/29_mend_3_3.rst``.
In a clean clone of commit 7b0dbb6 with an empty build folder and home, ``make mend12-views mend33-views`` rebuilt both with DEFs byte-equal to runs 26 and 27 and left the checkout clean, and their ``rebuilt`` checks passed.

.. table:: Release runs, newest first

   ======= ====================== ============================================== ============ =======================================
   Commit  Releases               Verdicts                                       Time         Record
   ======= ====================== ============================================== ============ =======================================
   6bcc92b all eight, empty home  SIGNOFF PASS on 1.0 (29 checks passed), 1.1,   100 min 5 s, ``runs/27_mend_layout.rst``,
                                  2.0, 2.1, 3.0, 3.1 and 3.2 (30 each), SIGNOFF  exit 0       Release run
                                  OPEN on ``signoff/sdfec_1200_eco.toml`` (29
                                  checks passed, the frozen M1 item open)
   ca9d9c5 all seven, empty home  SIGNOFF PASS on 1.0 (29 checks passed), 1.1,   215 min 22   ``runs/25_compact_layout.rst``,
                                  2.0, 2.1, 3.0 and 3.1 (30 each), SIGNOFF OPEN  s, exit 0    Release run
                                  on ``signoff/sdfec_1200_eco.toml`` (29 checks
                                  passed, the frozen M1 item open)
   edfa46a all six, empty home    SIGNOFF PASS on 1.0 (29 checks passed), 1.1,   70 min 2 s,  ``runs/22_shift_views_3_0.rst``,
                                  2.0, 2.1 and 3.0 (30 each), SIGNOFF OPEN on    exit 0       Release run
                                  ``signoff/sdfec_1200_eco.toml`` (29 checks
                                  passed, the frozen M1 item open)
   8eccbcf all six, empty home    SIGNOFF PASS on 1.0 (29 checks passed), 1.1,   77 min 11 s, ``runs/19_lp_layout.rst``, Release run
                                  2.0, 2.1 and 3.0 (30 each), SIGNOFF OPEN on    exit 0
                                  ``signoff/sdfec_1200_eco.toml`` (29 checks
                                  passed, the frozen M1 item open)
   1e5aa48 1.0 to 2.2, empty home SIGNOFF PASS on 1.0 (29), 1.1, 2.0 and 2.1 (30 68 min 37 s, ``runs/18_freeze_eco.rst``, Release run
                                  each), SIGNOFF OPEN on                         exit 0
                                  ``signoff/sdfec_1200_eco.toml`` (29 checks
                                  passed, the frozen M1 item open)
   8ac85c2 1.0 to 2.1, on a new   the same four verdicts as a244aea              40 min 21 s  ``runs/16_spare_layout.rst``, Release
           machine of the same                                                                run
           kind
   a244aea 1.0 to 2.1             SIGNOFF PASS on ``signoff/sdfec.toml`` (29     76 min 9 s   ``runs/16_spare_layout.rst``, Release
                                  checks passed), ``signoff/sdfec_eco.toml``                  run
                                  (30), ``signoff/sdfec_1200.toml`` (30) and
                                  ``signoff/sdfec_1200_spare.toml`` (30), each
                                  with the run record 21 of 21
   e0971b1 1.0 to 2.0             SIGNOFF PASS on 1.0 (29), 1.1 and 2.0 (30      75 min 12 s  ``runs/14_grade_layout.rst``, Release
                                  each)                                                       run
   e718e97 1.0                    SIGNOFF PASS on 1.0 (29)                       27 min 38 s  ``runs/10_release.rst``
   ======= ====================== ============================================== ============ =======================================

In the run of 6bcc92b every own check and unit bench passed on all eight layouts, ``make mend-checks`` among them, and ``make test-checks`` then passed 17 of 17 in the same clone.
The final DEFs of 2.0, 2.1, 2.2, 3.0, 3.1 and 3.2 came out byte-equal to runs 10, 15, 16, 19, 23 and 24 (c0b702a570d0, b8eb90204df4, 557e819d6a6c, db8d15141b8f, 8a474cc67220 and d142648cc8fc), every committed view equal to the rebuilt one (3.1's and 3.2's ``rebuilt`` checks 13 of 13, the netlists among them), and the checkout stayed clean.
With no ``../shared`` beside the clone, the lock check of each configuration was not applicable, so each passed one check fewer than in the project's own tree.

In the run of ca9d9c5 every own check and unit bench passed on all seven layouts, ``make compact-checks`` among them.
The final DEFs of 2.0, 2.1, 2.2, 3.0 and 3.1 came out byte-equal to runs 10, 15, 16, 19 and 23 (c0b702a570d0, b8eb90204df4, 557e819d6a6c, db8d15141b8f and 8a474cc67220).
The run took 215 min, with DRC draws of 3.1 on six cores beside it for its first 90 min.
It left one file changed, ``views/3.1/sdfec_digests.txt``, because the GDS writer stamps the time into the GDS headers, so the GDS's digest changed while the SPEF digests did not.
Commit fa5a031 takes the GDS's digest with those dates set to zero; in the same clone, brought to fa5a031, ``make compact-views`` then left the checkout clean and ``signoff run signoff/sdfec_1200_compact.toml --only rebuilt`` passed 12 of 12.
``make test-checks`` then passed 17 of 17 in the same clone, the two cases of 3.1 among them.

In the run of edfa46a every own check and unit bench passed on all six layouts, with ``make equiv-eco``, ``make equiv-freeze``, ``make lp-units-test``, ``make lp-gate-check-test`` and the shift models' Liberty check of 3.0, and ``make test-checks`` then passed 15 of 15 in the same clone.
The final DEFs of 2.0, 2.1, 2.2 and 3.0 came out byte-equal to runs 10, 15, 16 and 19, every committed view equal to the rebuilt one (3.0's ``rebuilt`` check 9 of 9, the three shift models among them), and the checkout stayed clean.

In the run of 8eccbcf every own check and unit bench passed on all six layouts, with ``make equiv-eco``, ``make equiv-freeze`` and ``make lp-units-test``.
The final DEFs of 2.0, 2.1 and 2.2 came out byte-equal to runs 10, 15 and 16 (sha256 prefixes c0b702a570d0, b8eb90204df4 and 557e819d6a6c), that of 3.0 to run 19 (db8d15141b8f), every committed view equal to the rebuilt one, and the checkout stayed clean.

In the run of 1e5aa48 every own check passed on all five layouts.
The DEFs of 2.0 and 2.1 came out byte-equal to runs 10 and 15 and that of 2.2 to run 16, and the checkout stayed clean.

In the run of a244aea every own check passed on the four layouts.
The grade's final DEF came out byte-equal to that of run 10 and that of 2.1 byte-equal to run 15, and the checkout stayed clean.
The run of 8ac85c2 gave byte-equal DEFs too.

The run of e0971b1 was the release run of 2.0 alone.
``signoff run signoff/sdfec_1200.toml --release`` on that build gave SIGNOFF PASS with nothing open.

Make targets and CI
-------------------

The README lists the main targets, and the table below gives every target of the releases.

.. table:: Make targets

   ================================ ======================================================================================
   Target                           Result
   ================================ ======================================================================================
   ``make ci``                      the test command: the benches of 1.0, 1.1, 1.2, 3.0 and 3.3 by ``signoff``; for the grade and
                                    for release 3.2 the bench, mutants and coverage; for release 3.2 its flow through
                                    placement with the floorplan and scan check and the spare items, its placed checks,
                                    the early sign-off run on its placed database and equivalence of its placed netlist;
                                    for release 2.2 its bench and unit tests on the patched RTL and the timing-model step
                                    on a small model; then the model self-test and the unit tests of 1.0, 1.1, 2.0, 2.2
                                    and 3.0, 3.0's with its two faults, and 3.0's bench with the macro clock checker and
                                    its three faults; in six lanes of at most 14 threads, each with its log in
                                    ``build/ci-logs``
   ``make place``                   synthesis, floorplan, grid, scan and placement
   ``make final``                   clock tree, repair, routing, fill, the final database and netlist
   ``make gds``                     the GDS
   ``make handoff``                 the hand-off views from the final database: LEF, Liberty at SS, TT and FF, SPEF, SDC,
                                    pin order, GDS and netlist (``views/README.rst``)
   ``make checks``                  the project's own checks: scan shift, control outputs after reset, utilization, clock
                                    tree, SLVT share, the Liberty views against flat timing, abutment and two-copy timing
   ``make eco``                     release 1.1: the patch applied to copies of the RTL and bench, its synthesis and the
                                    ECO on the routed 1.0 database, to GDS (``doc/plan.rst``, Engineering changes)
   ``make eco-views``               the hand-off views of 1.1 into ``views/1.1/``
   ``make eco-checks``              the project's own checks on the 1.1 layout
   ``make grade``                   release 2.0: the patches applied to copies of the RTL and bench, and the flow to GDS
                                    in the grade's folder (``doc/plan.rst``, Speed grade 1.2 GHz)
   ``make grade-views``             the hand-off views of 2.0 into ``views/2.0/``
   ``make grade-checks``            the project's own checks on the 2.0 layout, with the output register clock check
   ``make grade-units``             the worst setup path into each unit of the placed grade
   ``make spare``                   release 2.1: the grade's flow with the spare step, to GDS, in ``build/spare``
                                    (``doc/plan.rst``, Spare cells)
   ``make spare-views``             the hand-off views of 2.1 and its spare list into ``views/2.1/``
   ``make spare-checks``            the project's own checks on the 2.1 layout, with the spare items on the final DEF
   ``make spare-units``             the worst setup path into each unit of the placed 2.1 layout
   ``make freeze``                  release 2.2: the patch applied to copies, the edit list on 2.1's netlists and spare
                                    list, the reference netlist and the metal-only layout on 2.1's routed database, to
                                    GDS, in ``build/freeze`` (``doc/plan.rst``, Metal-only ECO)
   ``make freeze-views``            the hand-off views of 2.2, its timing models with the timer's input margins
                                    (``build/freeze/model``) and its spare list into ``views/2.2/``
   ``make freeze-checks``           the project's own checks on the 2.2 layout, with the used spares counted as used
   ``make equiv-freeze``            the equivalence of 2.2's reference netlist to its patched RTL
   ``make lp``                      release 3.0: the patches applied to copies, and 2.1's flow with the gate step and the
                                    clock step of ``lp/flow/``, to GDS, in ``build/lp`` (``doc/plan.rst``, Gated memory
                                    clocks)
   ``make lp-views``                the hand-off views of 3.0 and its spare list into ``views/3.0/``
   ``make lp-checks``               the project's own checks on the 3.0 layout, with the output register clock check, the
                                    spare items and the shift models against flat shift timing
   ``make lp-units``                the worst setup path into each unit of the placed 3.0 layout
   ``make lp-records``              the named paths, the clock arrival at each macro pin and the hold buffers at the macro
                                    inputs of 2.1 and 3.0, into ``build/lp/reports/records``
   ``make lp-units-test``           3.0's unit benches, and the memory clock bench once with each of its two faults
   ``make lp-gate-check-test``      3.0's bench in the four-state simulator with the macro clock checker, and the
                                    framing run once with each of three gates held closed (``tb/README.rst``)
   ``make lp-check-liberty-shift``  3.0's shift models against flat shift timing of one copy (``views/README.rst``)
   ``make lp-records-hold``         the hold paths at the posterior macros and the stop path of 2.1 and 3.0, into
                                    ``build/lp/reports/hold_stop`` (``runs/21_hold_and_stop_path.rst``)
   ``make compact``                 release 3.1: 3.0's patched sources and flow in the outline of 3.1, with the hold of
                                    the macro inputs repaired on the routed extraction, to GDS, in ``build/compact``
                                    (``doc/plan.rst``, Compact outline)
   ``make compact-views``           the hand-off views of 3.1, its netlist, SDC, spare list and the digests of its GDS and
                                    SPEF into ``views/3.1/``
   ``make compact-checks``          the project's own checks on the 3.1 layout, as ``make lp-checks`` with 3.1's targets
   ``make compact-records``         the unit paths, the check memory's column, the stop path and the hold buffers at the
                                    macro inputs of a 3.1 layout (``COMPACT_BUILD``) or of 3.0's
                                    (``COMPACT_RECORD_BASE=1``), into ``reports/records`` of its folder
   ``make compact-route-global``    a 3.1 layout through global route with its congestion map, for an outline trial
                                    (``COMPACT_BUILD``, ``COMPACT_DIE``)
   ``make mend``                    release 3.2: 3.1's sources with the patches of ``mend/`` and 3.1's flow and outline,
                                    to GDS, in ``build/mend`` (section Release 3.2)
   ``make mend-views``              the hand-off views of 3.2, its netlist, SDC, spare list and the digests of its GDS and
                                    SPEF into ``views/3.2/``
   ``make mend-checks``             the project's own checks on the 3.2 layout, as ``make compact-checks``
   ``make mend12``                  release 1.2: 1.1's sources with ``mend/framing_status.patch`` and
                                    ``mend/bench_1_2.patch``, and 1.0's flow and outline, to GDS, in ``build/mend12``
   ``make mend12-views``            the hand-off views of 1.2, its shift models, netlist, SDC and the digests of its GDS
                                    and SPEF into ``views/1.2/``
   ``make mend12-checks``           the project's own checks on the 1.2 layout, as ``make checks``, with the floorplan
                                    check and the shift models against flat shift timing
   ``make mend33``                  release 3.3: 3.0's sources with the patches of 3.2, and 3.0's flow and outline with
                                    the fill stage of ``mend/flow33/``, to GDS, in ``build/mend33``
   ``make mend33-views``            the hand-off views of 3.3, as ``make mend-views``, into ``views/3.3/``
   ``make mend33-checks``           the project's own checks on the 3.3 layout, as ``make lp-checks``
   ``make signoff``                 the whole flow, the ECO, the grade, releases 2.1 to 3.3 and the views of all ten,
                                    then ``signoff run`` on ``signoff/sdfec.toml``, ``signoff/sdfec_eco.toml``,
                                    ``signoff/sdfec_1200.toml``, ``signoff/sdfec_1200_spare.toml``,
                                    ``signoff/sdfec_1200_eco.toml``, ``signoff/sdfec_1200_lp.toml``,
                                    ``signoff/sdfec_1200_compact.toml``, ``signoff/sdfec_1200_mend.toml``,
                                    ``signoff/sdfec_mend.toml`` and ``signoff/sdfec_1200_lp_mend.toml`` two at a
                                    time (logs in ``build/signoff-logs``), ``make checks``, ``make eco-checks``,
                                    ``make equiv-eco``, ``make grade-checks``, ``make spare-checks``,
                                    ``make freeze-checks``, ``make equiv-freeze``, ``make lp-checks``,
                                    ``make lp-units-test``, ``make lp-gate-check-test``, ``make compact-checks``,
                                    ``make mend-checks``, ``make mend12-checks`` and ``make mend33-checks``
   ``make test-checks``             each own check run once on an input made bad on purpose, which it must fail
   ================================ ======================================================================================

CI runs the placed-flow checks, the early sign-off and the placed-netlist equivalence on release 3.2, which ran on 3.1 before it, on 3.0 before that and on 2.1 earlier.
The flow of 3.2 is 3.1's, 3.0's in its own outline, with its own utilization and density targets and the pin and lane steps of ``compact/flow/``, and the layouts of 2.1, 3.0 and 3.1 are frozen as released.
The one placement of 3.2 therefore covers the grade's flow, the spare step, the gate step, the compact outline and their checks within CI's time, and ``make signoff`` still rebuilds and signs off 2.0 to 3.1 in full.
The bench, mutants and coverage run on 3.2's RTL, 3.0's locked bench runs alone on 3.0's RTL, which 3.1 shares, and the benches of 1.2 and 3.3 run alone on their RTL.
The sign-off's gate-level runs, power, DRC draw and layout checks of all ten releases, and the own checks on the routed layouts, run in ``make signoff`` alone.
CI runs its parts in six lanes, each a serial make with its log in ``build/ci-logs``, after the patched sources and the folder of 3.2 are made, so that no target is built by two lanes.
3.2's synthesis and placement take 8 threads and run beside its bench, mutants and coverage and the grade's, each signed off at ``-j 3``; the placed checks and the released benches follow placement, and the last unit benches and the macro clock checker's runs follow the placed checks.
From a clean clone of commit e849564 with an empty build folder and home, ``.ci/run`` passed its six lanes in 5 min 56 s, the longest lane (the released benches) in 4 min 38 s, with a sign-off run of 3.1 at ``-j 5`` beside it.
From a clean clone of commit 318e326 it passed in 5 min 14 s on an otherwise idle machine, the longest lane (3.2's bench, mutants and coverage) in 4 min 3 s.
