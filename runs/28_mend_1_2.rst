Release 1.2: release 1.1 with the framing and status mends (run 26)
===================================================================

Release 1.2 is laid out by ``make mend12`` in ``build/mend12`` at the inputs of commit 50d3a0c and signed off by ``signoff run signoff/sdfec_mend.toml -j 6 --record``, which gave SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable.
Its final DEF has the sha256 prefix c3befd2e10df.
The own checks are those of ``make mend12-checks``.

Change
------

The RTL is 1.1's (``eco/last_status.patch`` on ``rtl/``) with ``mend/framing_status.patch``, the file that mends release 3.2, which applies to 1.1's ``sdfec_ctrl`` one line earlier than to 3.0's and to ``sdfec_io`` unchanged.
The bench is 1.1's with ``mend/bench_1_2.patch``, 3.2's additions carried to 1.1's bench, which has no FREEZE branch at the status beat.
No ECO was made: the layout is 1.0's flow from synthesis on the new RTL, in 1.0's outline, whose stages took 73 s together, 20 s of them in detailed routing.

Runs that show the faults
-------------------------

The patched bench was built in Verilator with one thread on four RTL copies and run at 1.0 ns from the project folder.

.. table:: Extended runs on each RTL

   ========== ============================ ======================================== ===========================
   Run        RTL of 1.1                   one mend alone                           RTL of 1.2
   ========== ============================ ======================================== ===========================
   framing    BENCH FAIL, 91 failed checks ingress mend: BENCH PASS. Status mend:   BENCH PASS, 4,995 cycles
                                           91 failed checks
   governor   BENCH FAIL, 14 failed checks ingress mend: 12 failed checks. Status   BENCH PASS, 25,432 cycles
                                           mend: 2 failed checks
   ========== ============================ ======================================== ===========================

The failed checks are those of 3.1's RTL in ``27_mend_layout.rst``: the first codeword after power-up and after the core reset lost, FRAMING_ERRORS 0 after the cut first codeword, and status cap 8 for the write at A + 152, the clean codeword and the AXI reset.
On 1.1's RTL every one of the eleven runs fails, since each opens without the lone llr_last beat, and on 1.2's RTL all eleven pass in 6.8 s of wall time.
In the sign-off the bench passed 15 of 15 items, coverage reached 100% of lines and 99.2% of branches, and the mutants 29 of 30 and 19 of 20 in control logic, whose survivors, mutant 14 and control mutant 111, are 1.1's (``tb/README.rst``).

Sign-off
--------

::

   PASS  rebuilt      12 of 12 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 126 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 762 s
   SIGNOFF PASS sdfec_mend: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS keeps 61.4 ps, from hd_ready to ``u_io.credit_one``, and hold keeps 10.7 ps at FF, 19.4 ps at SS.
The frozen check holds ports, pin shapes, pin order and outline against 1.0's routed DEF, and the LEF and pin list equal those of 1.0 to 3.0 byte for byte.
The worst drop is 1.55% on VDD at a clk buffer and 1.08% on VSS at posterior 7, with the M8 plan of 1.0.
The DRC deck ran on 47 of the 231 windows with no judged marker and 31,645 markers in the 13 stock rules.
Of the RTL compare points, 13 of ``u_governor.group_count`` rest on 64 random runs of 20,000 cycles.

.. table:: Run 26 (release 1.2) against run 6 (release 1.1)

   ================================ =================== ===================
   Figure                           1.1, run 6          1.2, run 26
   ================================ =================== ===================
   setup at SS                      +43.1 ps            +61.4 ps
   hold at FF                       +12.5 ps            +10.7 ps
   output setup at SS               +179.5 ps           +271.0 ps
   shift setup                      +445.9 ps           +425.5 ps
   static drop, VDD and VSS         1.35%, 1.08%        1.55%, 1.08%
   placed cells                     47,011              47,552
   SLVT share                       4.3%                3.6%
   clock insertion, skew over flops 254 ps, 50 ps       253 ps, 55 ps
   workload power                   110.9 mW            110.9 mW
   Liberty against flat timing      0.9, 0.7, 0.6 ps    1.1, 1.4, 1.4 ps
   two copies, chain setup and hold +548.1, +95.8 ps    +590.7, +92.5 ps
   ================================ =================== ===================

``make mend12-checks`` passed every check: floorplan, scan shift (16 chains of 553 flops), control outputs known after reset, utilization 46.5% at the floorplan and 53.7% placed, the clock tree at three corners, SLVT share, the Liberty match in func and shift mode, the abutment of two copies and their chain timing.
``img/routed_mend12.png`` is the routed layout.

DRC draws
---------

Four further draws ran on the GDS of this run, each ``signoff run signoff/sdfec_mend.toml --only drc --seed N -j 2 --out build/drc-mend12/sN``, and ``scripts/drc_windows.py --die 321.408 66.42`` named the windows of each from its clipped window files.
The seeds are the first four of the record of 1.1, which this release supersedes, since the windows of a draw follow the layout as well as the seed.

.. table:: DRC draws

   =========== ====================== ======= === ============== ================= ==================
   Draw        Run                    Windows New Checked so far Judged violations Stock-rule markers
   =========== ====================== ======= === ============== ================= ==================
   1           sign-off run           47      47  47             0                 31,645
   2           --seed 29              47      39  86             0                 31,025
   3           --seed 34              47      28  114            0                 31,427
   4           --seed 42              47      16  130            0                 32,384
   5           --seed 35              47      12  142            0                 33,012
   =========== ====================== ======= === ============== ================= ==================

The draws checked 142 of the die's 231 windows with no judged marker, and 89 windows were reached by no draw.

Rebuild
-------

In a clean clone of commit 7b0dbb6 with an empty build folder and home, ``make mend12-views mend33-views`` rebuilt the layout from synthesis with the final DEF byte-equal to this run's (c3befd2e10df) and left the checkout clean, and ``signoff run signoff/sdfec_mend.toml --only rebuilt`` passed 12 of 12.

Not checked
-----------

- DRC in the 89 windows that no draw reached (section DRC draws).
- A row that mixes 1.2 copies with copies of 2.0 to 3.3 was not timed as a pair.
