Hold buffers at the posterior macros and the stop path of release 3.0
=====================================================================

Release 3.0 (run 19) has twice 2.1's hold buffers in front of the macro inputs (447 against 225 in run 15), and its stop path keeps 66.1 ps at SS against 93.6 ps.
Both were traced on the signed-off layouts of runs 15 and 19 (final DEF sha256 prefixes b8eb90204df4 and db8d15141b8f), on the databases that their flows wrote after placement, after the placement repair and after global routing, and on their synthesized netlists, with no new layout.
``make lp-records-hold`` (``lp/records_hold.mk``) writes the reports to ``build/lp/reports/hold_stop`` in about 35 s.
Every hold figure is at FF with the fast corner alone loaded, the func constraints of both sign-offs (``grade/constraints/sdfec_func.sdc``) and 5% OCV, from ``lp/hold_compare.tcl``, and every setup figure is at SS from ``lp/stop_path.tcl``.
On the sign-off's own extraction these sessions give the sign-off's worst hold at FF, +12.1 ps for run 15 and +9.2 ps for run 19.

Hold buffers at the posterior write data
----------------------------------------

On the final layouts, the 512 write-data paths of 3.0 need 11.1 ps more delay than 2.1's.
The macros are clocked 6.1 ps later and the reverse shifter's output registers 4.4 ps earlier, and the common-path credit is 0.7 ps smaller on average, 3.9 ps smaller at posterior macros 5 to 7, whose clock path in 2.1 shares clkbuf_leaf_1_clk with the launch and in 3.0 leaves the tree at clkbuf_0_clk.
The macro's hold requirement takes no part.
The Liberty table of wdata_in holds 50 ps at every index, and every path reports 50.0 ps, although the gated clock reaches the pin with a sharper transition than 2.1's (15.1 ps against 26.7 ps), behind the BUFx12f placed beside the pin.
The data path's own delay, register, logic and wires without the hold buffers, is 86.9 ps against 85.6 ps.
At macros 5 to 7 the difference is 16 to 18 ps, about one more buffer on each bit, yet 3.0 carries 3.9 buffers on each path against 1.8, 1990 in all against 901, and 4.7 to 7.3 at those macros against 0.3 to 1.7.

The extra buffers come from the global-route stage.
Its hold repair times the gated macro clocks on the stage's own estimate, which puts the wire from clkbuf_0_clk to the branch buffer of macros 5 to 7 at 63.2 ps and 191 ps of transition, where the extraction finds 23.2 ps and 74 ps.
At that stage 3.0's macros are therefore clocked 182.2 ps after the edge against 158.3 ps for 2.1's, and the write data of macros 5 to 7 needs 125 to 139 ps of delay where the extraction asks 80 to 87 ps.
The stage's log (``build/lp/logs/route_global.log``) gives -40.6 ps of hold at posterior 5's wdata_in[7] before its repair, which added five buffers (82.7 ps) on that path, and the final layout leaves the path 89.9 ps of hold slack.
Of the hold buffers on the final write-data paths, 792 were in place after the placement repair (632 in 2.1), whose estimate puts the need within 6 ps of the extraction's, and 1198 came at global route or later (269 in 2.1).

The capture clock of that path in 3.0, on the global-route estimate and on the flow's extraction, and the final write-data figures of ``hold_compare.txt``::

   hold_3.0_route.rpt:               191.2   63.2   98.4 ^ macro_gate_branch6429/A (BUFx4f_ASAP7_75t_L)
   hold_3.0_route.rpt:                14.4    2.4  211.0 ^ gen_post[5].u_post.u_macro/wclk (fakeregfile_64x64)
   hold_3.0_final.rpt:                74.4   23.2   55.5 ^ macro_gate_branch6429/A (BUFx4f_ASAP7_75t_L)
   hold_3.0_final.rpt:                14.0    2.0  148.8 ^ gen_post[5].u_post.u_macro/wclk (fakeregfile_64x64)

   macro        slack 2.1/3.0  launch 2.1/3.0  capture 2.1/3.0  CRPR 2.1/3.0  hold 2.1/3.0  clk slew 2.1/3.0  need 2.1/3.0  own 2.1/3.0  buf ps 2.1/3.0  bufs 2.1/3.0  min slack  buffers
   posterior 5  39.0/94.9      120.0/115.7     139.4/148.8      8.4/4.5       50.0/50.0     26.4/14.0         69.0/86.6     78.9/77.4    29.2/104.1      1.7/7.3       28.8/81.1  107/469
   all          44.3/62.8      120.1/115.7     140.2/146.3      5.2/4.5       50.0/50.0     26.7/15.1         72.9/84.0     85.6/86.9    31.5/59.8       1.8/3.9       18.2/21.4  901/1990

.. table:: Write-data hold paths at FF, mean of the 512 paths, by the timing that each stage repaired on (``hold_compare.txt``)

   ================================ ============= ============= ============= ============ ==================
   Timing                           Capture       Launch        CRPR credit   Need         Need, macros 5-7
   ================================ ============= ============= ============= ============ ==================
   placement repair, estimate       141.5 / 140.5 122.3 / 115.9 5.3 / 4.7     71.8 / 78.0  64-69 / 75-79
   global route, estimate           158.3 / 182.2 136.6 / 125.8 5.5 / 4.9     74.3 / 109.6 61-71 / 125-139
   final, flow extraction           140.2 / 146.3 120.1 / 115.7 5.2 / 4.5     72.9 / 84.0  64-69 / 80-87
   final, sign-off extraction       141.1 / 146.4 121.1 / 115.2 5.2 / 4.5     72.8 / 84.7  64-69 / 81-87
   ================================ ============= ============= ============= ============ ==================

Figures are in ps, 2.1 (run 15) before 3.0 (run 19).
The need is the capture arrival plus the 8 ps uncertainty and the 50 ps hold requirement, less the credit and the launch arrival.
On the extraction, the least write-data path of macros 5 to 7 keeps 71.7 to 81.1 ps of hold at FF, 57 to 66 ps beyond the repair's 15 ps margin, and the mean is 86.7 to 94.9 ps against 39.0 to 44.6 ps in 2.1.
The read pins show the same, 165 hold buffers on their paths against 77, 84 of them from global route or later against 15.

A next base spin should repair the hold of the macro inputs on the extraction of the routed layout, where ``lp/flow/fill.tcl`` already repairs setup, and not on the global-route estimate of the gated clocks.
The placement repair's share (792 against 632) is what the gated structure itself costs and can stay.

Stop path
---------

Synthesis did not build the extra level.
The synthesized netlists of 2.1 and 3.0 have the same cone behind the read pins of the eight posterior macros: the same 135 start points, no clock gate and no register that 3.0's patches add or change (``u_ctrl.post_read_open``, FREEZE and its counters).
The deepest chain to posterior 7's ren_in is six cells in both, and the only difference in depth is one cell more at posterior 5's ren_in and raddr_in, which does not set the worst path.
The patch gives each read gate its own registered term (``post_read_open <= {POST_GROUPS{decoding | reading_out | loaded[slot]}}``) and each write gate the registered write enable, so ren_in takes no new load, and no line of ``lp/memory_clocks.patch`` lies on the stop path.
Timed without wires, 3.0's stop path has 301.9 ps of slack against 271.3 ps.

The eighth cell is a buffer of the timing-driven global placement (``SOURCE TIMING`` in ``build/lp/global/sdfec.def``).
The stop path leaves the governor through an OR5 (lookup_done and a cap of one, the abort term), whose output drives 22 loads in 2.1 and 21 in 3.0, placed over 102 and 106 um of the spine.
2.1's placement sized it to OR5x2 and gave it one BUFx4f, and 3.0's kept an OR5x1 and chained two BUFx2, the second one 57 um east of the first.
That chain and the slower cells after it give 555 ps of cell delay against 455 ps.

.. table:: Cells of the worst stop path at placement, delay at SS and fanout (``stop_path.txt``)

   ===== ================================ ================================
   Level 2.1, to posterior 7 ren_in       3.0, to posterior 7 ren_in
   ===== ================================ ================================
   start u_governor.cap[1] (SDFHx1)       u_governor.cap[3] (SDFHx1)
   1     INVx1, 32.9 ps, 3                INVx1, 37.2 ps, 3
   2     OR5x2, 65.6 ps, 11               OR5x1, 31.4 ps, 2
   3     BUFx4f rebuffer2758, 67.7 ps, 12 BUFx2 rebuffer2772, 70.7 ps, 11
   4                                      BUFx2 rebuffer2773, 58.8 ps, 10
   4 / 5 OA211x2, 90.8 ps, 6              OA211x2, 94.5 ps, 6
   5 / 6 INVx1, 30.5 ps, 3                INVx1, 65.2 ps, 4
   6 / 7 OA331x1, 74.0 ps, 1              OA331x1, 92.4 ps, 1
   7 / 8 INVx1, 93.5 ps, 1                INVx1, 105.0 ps, 1
   ===== ================================ ================================

The routed repairs later sized both buffers to BUFx6f, and posterior 7's ren_in keeps 96.7 ps in the final layout, against 93.6 ps in 2.1.
The final worst stop path is posterior 5's raddr_in[2], from lookup_done through the same abort term and six hold buffers that global route put in (218 ps of their 532 ps of cells).
It is the hold cause above, on the read address.

.. table:: Worst setup path to the posterior read pins at SS (``stop_path.txt``)

   ===================== ======================= ======================= ==================================
   Netlist               2.1 (run 15)            3.0 (run 19)            Endpoint, 2.1 / 3.0
   ===================== ======================= ======================= ==================================
   synthesized, no wires +271.3 ps, 7 cells      +301.9 ps, 7 cells      posterior 3 ren_in / same
   placed                +155.0 ps, 7 cells      +85.6 ps, 8 cells       posterior 7 ren_in / same
   final                 +93.6 ps, 9 cells,      +66.1 ps, 12 cells,     posterior 7 ren_in /
                         1 hold buffer           6 hold buffers          posterior 5 raddr_in[2]
   ===================== ======================= ======================= ==================================

The fix of the hold repair takes the hold buffers out of the final stop path.
To keep the abort term off it at placement too, a next base spin can give each read group its own register of that term in the governor, set at the lookup from the table entry (``step[3] & (entry[3:1] == 0)``), which equals lookup_done with a cap of one in every cycle, as the syndrome already gives each group its own cap and zero copies.
This takes the OR5 and its 21-load net off the path.

Not checked
-----------

No layout was built, so neither fix was tried.
The global-route view is an estimate from the stage's saved database in a new session.
It gives the stage's worst hold (+14.9 ps against +15.0 ps in ``build/lp/route_global/summary.txt``, and the same for 2.1), but its setup did not match the stage's summary, so it was used for hold alone.
Why the estimate prices the long clock wires so much above the extraction was not traced.
2.1's sign-off extraction is the TT file of its power-only sign-off run (``build/signoff-spare-power``), which the sign-off extracts once for every corner, as run 19's byte-equal SS, TT and FF files show.
A path's hold buffers are counted on its worst path, so a buffer on a net shared by several pins counts on each, and a buffer is put to the placement repair when its name is in that stage's DEF.
Hold at SS was not compared, and why the placement chose two BUFx2 for the abort term was not traced beyond the equal span of its loads.
