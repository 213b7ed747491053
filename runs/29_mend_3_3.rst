Release 3.3: release 3.0 with the framing and status mends (runs 25 and 27)
===========================================================================

Release 3.3 is laid out by ``make mend33`` in ``build/mend33`` at the inputs of commit 0ad64e3 and signed off by ``signoff run signoff/sdfec_1200_lp_mend.toml -j 6 --record``, which gave SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable.
Its final DEF has the sha256 prefix 13e575a6b4bc.
The own checks are those of ``make mend33-checks``.

Change
------

The RTL is 3.0's patched source with ``mend/framing_status.patch``, and the bench is 3.0's with ``mend/bench.patch``, so both equal those of 3.2, which adds no patch of 3.1's.
No ECO was made: the layout is 3.0's flow from synthesis on the new RTL, in 3.0's outline, with one change of its fill stage.

Run 25, the first layout at commit 50d3a0c with 3.0's flow unchanged, failed the sign-off's slack check by 0.2 ps on one path::

   FAIL  slack        34 of 36 items passed, 217 s
           fail hold/func/FF: -0.000171 ns (at least 0), scan_in[0] to spare_grid057_01/SI; 1 of 19074 endpoints miss, by 0.000171 ns in all

The flow's extraction read that path at +8.4 ps after the routed stage, and 3.0's fill stage repairs setup alone, so nothing took up the difference between the flow's extraction and the sign-off's.
Run 25 also failed the lock check, because the locked test-case notes changed while it ran, and it was stopped after its ir check.
``mend/flow33/fill.tcl`` runs the routed repair of 3.1 (``tools/routed_repair.tcl``) in the fill stage, hold to 3.1's margin of 10 ps and setup to 3.0's target of 12 ps, and fails the stage on a router or antenna violation or a negative slack.
Run 27 kept run 25's database up to detailed routing, and its fill stage added one cell::

   routed setup 22.4 ps, hold 8.4 ps
   repaired setup 22.4 ps, hold 11.0 ps; 1 cells added
   router_violations 0
   antenna_violations 0

Runs that show the faults
-------------------------

The patched bench was built in Verilator with one thread on 3.0's RTL (``build/lp/src``) and 3.3's, and run with ``+period_ns=0.833``.
On 3.0's RTL all twelve runs fail, framing with 91 failed checks and governor with 14, the checks of 3.1's RTL in ``27_mend_layout.rst``, and on 3.3's all twelve pass in 14.7 s of wall time (framing 4,995 and governor 25,432 cycles).
In the sign-off the bench passed 16 of 16 items, coverage reached 100% of lines and 99.6% of branches, and the mutants 28 of 30, one more proved equivalent, and 20 of 20 in control logic, with 3.0's two survivors.

Sign-off
--------

::

   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 148 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 1012 s
   SIGNOFF PASS sdfec_1200_lp_mend: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS keeps 32.6 ps, into a lane's Q register, and hold keeps 7.0 ps at FF, from scan_in[12], and 24.3 ps at SS.
The frozen check holds ports, pin shapes, pin order and outline against 3.0's routed DEF (prefix db8d15141b8f, run 19's, rebuilt on this machine), and the LEF and pin list equal those of 1.0 to 3.0 byte for byte.
The worst drop is 1.32% on VDD at a memory clock gate buffer and 1.00% on VSS, with 3.0's M8 plan.
The DRC deck ran on 47 of the 231 windows with no judged marker and 33,222 markers in the 13 stock rules.
Of the RTL compare points, 6 of ``u_governor.group_count`` rest on 64 random runs of 20,000 cycles.

.. table:: Run 27 (release 3.3) against run 19 (release 3.0)

   ================================ =================== ===================
   Figure                           3.0, run 19         3.3, run 27
   ================================ =================== ===================
   setup at SS                      +11.0 ps            +32.6 ps
   hold at FF, at SS                +9.2 ps, +7.3 ps    +7.0 ps, +24.3 ps
   output setup at SS               +109.6 ps           +107.9 ps
   shift setup                      +416.3 ps           +421.0 ps
   static drop, VDD and VSS         1.25%, 1.11%        1.32%, 1.00%
   placed cells                     50,226              48,455
   spare clusters                   146                 144
   hold buffers at macro inputs     447                 312
   SLVT share                       12.9%               9.5%
   clock insertion, skew over flops 247 ps, 55 ps       242 ps, 39 ps
   output register insertion        229.7 ps            227.6 ps
   workload power                   109.8 mW            108.9 mW
   Liberty against flat timing      2.2, 2.8, 2.6 ps    1.2, 1.3, 1.5 ps
   two copies, chain setup and hold +361.2, +109.1 ps   +382.3, +91.5 ps
   ================================ =================== ===================

The hold buffers at the macro inputs are counted by ``lp/hold_buffers.py`` on each final netlist.
``make mend33-checks`` passed every check: output clock, floorplan and spares, scan shift (16 chains of 563 to 564 flops), control outputs known after reset, utilization 46.5% at the floorplan and 54.6% placed, the clock tree at three corners, SLVT share, the Liberty match in func and shift mode, the abutment of two copies and their chain timing.
``img/routed_mend33.png`` is the routed layout.

DRC draws
---------

Five further draws ran on the GDS of this run, each ``signoff run signoff/sdfec_1200_lp_mend.toml --only drc --seed N -j 2 --out build/drc-mend33/sN``, and ``scripts/drc_windows.py --die 321.408 66.42`` named the windows of each from its clipped window files.
The seeds are the first five of the record of 3.0, which this release supersedes, since the windows of a draw follow the layout as well as the seed.

.. table:: DRC draws

   =========== ====================== ======= === ============== ================= ==================
   Draw        Run                    Windows New Checked so far Judged violations Stock-rule markers
   =========== ====================== ======= === ============== ================= ==================
   1           sign-off run           47      47  47             0                 33,222
   2           --seed 22              47      30  77             0                 35,264
   3           --seed 7               47      25  102            0                 34,172
   4           --seed 25              47      19  121            0                 32,826
   5           --seed 8               47      14  135            0                 33,975
   6           --seed 15              47      7   142            0                 32,616
   =========== ====================== ======= === ============== ================= ==================

The draws checked 142 of the die's 231 windows with no judged marker, and 89 windows were reached by no draw, among them window 142, which held a memory clock gate in 3.0.

Rebuild
-------

In a clean clone of commit 7b0dbb6 with an empty build folder and home, ``make mend12-views mend33-views`` rebuilt the layout from synthesis with the final DEF byte-equal to this run's (13e575a6b4bc) and left the checkout clean, and ``signoff run signoff/sdfec_1200_lp_mend.toml --only rebuilt`` passed 13 of 13.

Not checked
-----------

- DRC in the 89 windows that no draw reached (section DRC draws).
- A row that mixes 3.3 copies with copies of 1.2 or of 2.0 to 3.0 was not timed as a pair.
- The stop path was not traced as it was for 3.0 and 3.2.
- The fill stage of 3.1 and 3.2 (``compact/flow/fill.tcl``) reads its first routed figures after ``extract_parasitics`` alone, which leaves the timer on its estimate, so the routed setup and hold of runs 23 and 24 in their ``eco.txt`` and records are not the extraction's. Their repaired figures and their sign-off are not affected, and 3.3's stage writes and reads the SPEF first.
