Release 3.2: framing and status mends (run 24)
==============================================

Release 3.2 is laid out by ``make mend`` in ``build/mend`` at the inputs of commit e849564 and signed off by ``signoff run signoff/sdfec_1200_mend.toml -j 6 --record``, which gave SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not applicable.
Its final DEF has the sha256 prefix d142648cc8fc.
The own checks are those of ``make mend-checks``, and the unit paths, the check memory's column, the stop path and the hold buffers come from ``make compact-records COMPACT_BUILD=build/mend``.

Faults
------

A reading of release 3.1 against the interface found two faults that every release from 1.0 carries.

The ingress's framing register starts discarding at every core reset, power-up included, and drops every beat up to and including the next llr_last.
A source that starts its stream at beat 0 after the reset therefore loses its first correctly framed codeword, and FRAMING_ERRORS stays 0.
The locked bench hid it, since it opens every run with a lone llr_last beat, as the vector sets' notes tell it to.
Discarding is not needed for the case it was meant for, because a codeword cut by a reset in mid-load arrives after the reset as fewer than 24 beats and the early-last rule drops it.

The syndrome unit's cap-reached copies sample the cap in force at the edge that ends cycle 150, and the stop decision uses that sample in cycle 151, while the controller's status register took the cap in force again at the next edge.
A CONTROL write, or an AXI reset that sets CONTROL back to 8, that completes at the edge between the two samples gives a status beat with iterations 1 and cap 8 for a codeword that cap 1 stopped, and LAST_STATUS shows the same.
The other status fields use the decision's own registers (the zero flags) or a register that cannot change between the two edges (the iteration count, which steps at the end of the stop cycle), so only the cap was resampled.

``mend/framing_status.patch`` gives the framing register the reset value 0 and adds a 4-bit register ``decision_cap`` in the controller, which samples the cap in force at every edge like the cap-reached copies, and from which the status register takes its cap.
The chosen rule counts the cut codeword's remaining beats as one framing error, as any early llr_last.

Runs that show them
-------------------

``mend/bench.patch`` makes the monitor's ingress model load from beat 0 after every reset and extends the framing and governor runs (``tb/README.rst``, Releases 1.2, 3.2 and 3.3).
Each was run in Verilator with ``+period_ns=0.833`` on four RTL copies: 3.1's (``build/lp/src/rtl``), 3.1's with each mend alone, and 3.2's.

.. table:: Extended runs on each RTL

   ========== ============================================= ============================================ ===========================
   Run        RTL of 3.1                                    one mend alone                               RTL of 3.2
   ========== ============================================= ============================================ ===========================
   framing    BENCH FAIL, 91 failed checks, the first at    ingress mend: BENCH PASS. Status mend: fails BENCH PASS, 4,995 cycles
              cycle 218 (workload codeword 14 expected, the as on 3.1
              beats of clean codeword 0 seen)
   governor   BENCH FAIL, 14 failed checks: FRAMING_ERRORS  ingress mend: 12 failed checks, the three    BENCH PASS, 25,432 cycles
              0 at cycle 57, status cap 8 at cycles 689,    cap cases. Status mend: 2 failed checks, the
              911 and 1,355                                 FRAMING_ERRORS read
   ========== ============================================= ============================================ ===========================

The lines of the 3.1 runs::

   [181.4 ns, cycle 218] FAIL workload codeword 14 beat 0: hd_data 0000000000000000 ..., expected 8a0fc2031abdc7dd
   cycle 6039 FAIL 2 of 3 codewords sent from the first beat after power-up were decoded
   [574.4 ns, cycle 689] FAIL CONTROL 8 written at A + 152: status iterations 1 cap 8 clean 0, expected 1, 1 and 0

On 3.1's RTL every one of the twelve runs of the patched bench fails, since each now opens without the lone llr_last beat.
On 3.2's RTL all twelve pass, 164,602 clk cycles against 2.2's 158,994, in 13 to 19 s of wall time with one thread.
The cases with the write at A + 150 (seen by the decision, first hard-decision beat at A + 160) and at A + 154 pass on both RTLs, so the cases stand on both sides of the decision edge.
The model's self-test gained the mended rule and keeps the old one behind an argument, and it failed once with a wrong expectation in the case of a reset in mid-load (``1 of 15 checks failed``).

In the sign-off of run 24 the bench passed 16 of 16 items on the RTL, gatesim 24 of 24 on the synthesized and final netlists, coverage 100% of lines and 99.6% of branches, and mutants 28 of 30 with one more proved equivalent and 20 of 20 in control logic, with the two survivors of 3.0's draw (``tb/README.rst``, Release 3.0).

Layout
------

No ECO was made: the layout is 3.1's flow from synthesis on the new RTL, whose stages took 267 s together, 151 s of them in detailed routing.
The routed stage found setup at +13.4 ps and hold at -26.3 ps, -22.8 ps at the macro inputs, and its repair added 309 cells and ended at +12.5 ps and +10.1 ps on the flow's extraction (``build/mend/fill/eco.txt``).
The routed figures are the timer's estimate before the extraction was read, since ``extract_parasitics`` alone does not bring the wires into the timer, while the repaired figures are the extraction's (``29_mend_3_3.rst``).

The sign-off's main lines::

   PASS  frozen       4 of 4 items passed, 125 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 818 s
   SIGNOFF PASS sdfec_1200_mend: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS keeps 19.3 ps, from hd_ready to the egress buffer's tail, and hold keeps 7.6 ps at FF, at posterior 0's write data, 20.5 ps at SS and 18.5 ps at TT.
The frozen check holds ports, pin shapes, pin order and outline against 3.1's DEF of run 23 (prefix 8a474cc67220).
The worst drop is 0.88% on VDD at posterior 7 and 1.04% on VSS at the edge memory's read gate, with 3.1's M8 plan.
The DRC deck ran on 41 of the die's 203 windows with no judged marker and 29,595 markers in the 13 stock rules, and the further draws below reach 174 windows.
Of the equivalence's 28,458 compare points, 8 of u_governor.group_count rest on 20,000 random cycles.

.. table:: Run 24 (release 3.2) against run 23 (release 3.1)

   ==================================== =================== ===================
   Figure                               Run 23 (3.1)        Run 24 (3.2)
   ==================================== =================== ===================
   setup at SS, sign-off                +26.1 ps            +19.3 ps
   hold at FF and at SS, sign-off       +5.4 ps, +14.6 ps   +7.6 ps, +20.5 ps
   output setup at SS                   +96.0 ps            +101.3 ps
   hold buffers at macro inputs         82                  76
   stop path, flow's extraction         109.0 ps            129.9 ps
   static drop, VDD and VSS             0.87%, 0.92%        0.88%, 1.04%
   clk insertion and skew at SS         244 ps, 40 ps       234 ps, 45 ps
   chain registers' spread at SS        13 ps               3 ps
   workload power                       109.2 mW            108.8 mW
   placed cells                         47,565              47,395
   SLVT share of cells                  10.4%               9.7%
   spare clusters                       145                 148
   ==================================== =================== ===================

At placement the check lanes keep -44.3 ps and the syndrome unit -46.9 ps on ideal clocks against -33.3 and +37.0 ps in run 23, and the repair after the clock tree and the routed stage closed both.
The syndrome's worst placed path (``u_rev.data_out[215]`` to ``u_syndrome.row_change[0][30]``) is not one of the changed registers, and the new register and the framing register are on no failing path at any stage.
The check memory's column holds 1,116 nets on 1,718 tracks at global route (65.0%, M4 73.0%), and global route had no overflow.

The own checks all passed: output clock 228.4 ps (limit 260), floorplan and scan with the spare items (148 clusters, farthest register 9.9 um from one), scan shift of 16 chains with 9,018 bits and none wrong, control outputs known after reset, utilization 55.7% at the floorplan, clock tree at three corners, SLVT 9.7%, Liberty within 0.6 ps in func and shift, abutment of two 3.2 copies and two copies timed across the chain (+298.2 ps setup, +134.8 ps hold).

The routed picture is ``img/routed_mend.png``.

DRC draws
---------

Fourteen further draws ran on the GDS of run 24, each ``signoff run signoff/sdfec_1200_mend.toml --only drc --seed N -j 2 --out build/drc-mend/sN``, and ``scripts/drc_windows.py --die 285.12 62.64 --grid 29 7`` named the windows of each from its clipped window files.
The GDS and the DEF had the sha256 prefixes c8a20e45b94a and d142648cc8fc before and after every draw.
Seeds 22, 20, 24, 34, 15, 41, 38, 28, 19, 36 and 12 are the full draws of 3.1's record in its order, and seeds 4, 18 and 6 were chosen from 16 draws (seeds 2 to 11, 13, 14, 16, 17, 18 and 21) that were stopped once their window files were written, by the unchecked windows that each adds; seeds 2 to 11, 13, 14, 16, 17 and 21 were stopped and not run in full.

.. table:: Draws on the GDS of run 24

   =========== ======================= ======= === ============== ================= ==================
   Draw        Command                 Windows New Checked in all Judged violations Stock-rule markers
   =========== ======================= ======= === ============== ================= ==================
   1 (default) sign-off of run 24      41      41  41             0                 29,595
   2           --seed 22               41      30  71             0                 31,197
   3           --seed 20               41      22  93             0                 30,570
   4           --seed 24               41      17  110            0                 30,438
   5           --seed 34               41      16  126            0                 31,092
   6           --seed 15               41      12  138            0                 28,683
   7           --seed 41               41      7   145            0                 30,919
   8           --seed 38               41      3   148            0                 29,859
   9           --seed 28               41      9   157            0                 30,989
   10          --seed 19               41      4   161            0                 30,775
   11          --seed 36               41      4   165            0                 30,612
   12          --seed 12               41      2   167            0                 29,816
   13          --seed 4                41      3   170            0                 30,233
   14          --seed 18               41      3   173            0                 29,143
   15          --seed 6                41      1   174            0                 30,598
   =========== ======================= ======= === ============== ================= ==================

Every draw passed, with its stock-rule markers in the 13 rules that stock blocks break too.
The 15 draws checked 174 of the 203 windows (85.7%), against 173 for 3.1.
The 19 memory clock gates, their 19 buffers and the branch buffers stand in 17 windows by their placed origins, and every one of them was checked but window 106, which holds the branch buffer ``macro_gate_branch6184`` (x = 195.642 um, 0.56 um west of window 107), so that buffer has not been checked by the deck.
None of the 28 draws, 15 full and 13 stopped, drew window 106.
These 29 windows have not been checked by the deck: 0, 26, 27, 28, 34, 35, 56, 57, 63, 65, 86, 93, 94, 106, 114, 115, 121, 122, 132, 144, 145, 146, 150, 172, 173, 174, 200, 201 and 202 (window = row x 29 + column, from the south-west corner), eight of them (34, 35, 63, 65, 93, 94, 121 and 122) under and beside the check memory as in 3.1.

Netlist under the rebuilt check
-------------------------------

The rebuilt check of 3.1 compared every committed view but the netlist, although its configuration's comment said that the digests covered it.
``signoff/sdfec_1200_compact.toml`` now names ``views/3.1/sdfec.v`` in a rebuilt entry of its own, and so does 3.2's configuration.
After a fresh ``make compact compact-views``, whose DEF came out with run 23's prefix 8a474cc67220 and which left ``views/3.1`` unchanged, ``signoff run signoff/sdfec_1200_compact.toml --only rebuilt`` passed 13 of 13 items, and 3.2's sign-off passed its 13 of 13.
A whole ``signoff run signoff/sdfec_1200_compact.toml -j 5`` on that build then gave SIGNOFF PASS with 31 checks, its record check finding every figure equal to run 23's in ``signoff.csv`` (setup +26.1 ps, hold +5.4 ps, 109.22 mW).

Not checked
-----------

- 29 of the 203 windows were reached by no DRC draw, window 106 with a branch buffer of the memory clocks among them.
- A row that mixes 3.1 and 3.2 copies was not checked as a pair.
- The bench runs on the RTL with one mend alone were made once, outside make, from copies of the patched source.
