Hold repair at the macro inputs on the routed extraction (run 20)
=================================================================

Run 20 is release 3.0's design and outline laid out with the hold repair of release 3.1, as a trial against run 19.
It was built by ``make compact COMPACT_BUILD=build/compact-hold "COMPACT_DIE=321.408 66.420" COMPACT_UTILIZATION=0.46 COMPACT_DENSITY=0.62`` with the flow of commit d9d50cd, which differs from 3.0's in three stage scripts:

- ``compact/flow/repair.tcl`` and ``compact/flow/route_global.tcl`` report the worst hold at the 1,544 data, address and enable inputs of the ten macros, then take those inputs out of the session's hold repair and of the gate before detailed routing (``set_false_path -hold`` in the session alone, ``compact/flow/macro_inputs.tcl``);
- ``compact/flow/fill.tcl`` extracts the routed layout and runs the router's own routed repair (``tools/routed_repair.tcl``) at both corners, with a hold margin of 10 ps and 3.0's setup target of 12 ps, which routes the changed nets again and extracts again after each round;
- the stage then checks routing rules and antennas, and stops unless setup and hold are both met on the flow's extraction.

The hold margin covers the difference between the flow's extraction and the sign-off's, which 3.0 put at about 0.7 ps on the worst path and which this run puts at 6.4 ps at the worst macro input (below).

The estimate before routing
---------------------------

At global route the stage's estimate asks far more delay at the posterior macros than the extraction does, as ``runs/21_hold_and_stop_path.rst`` found for 3.0.
The report that ``route_global.tcl`` writes before leaving the macro inputs out (``build/compact-hold/route_global/macro_hold.txt``)::

   macro_input_hold_wns -78.1
   gen_post[5].u_post.u_macro/wdata_in[31] (fakeregfile_64x64)  269.52  191.43  -78.10 (VIOLATED)
   gen_post[5].u_post.u_macro/raddr_in[5] (fakeregfile_64x64)   269.49  195.14  -74.35 (VIOLATED)

On the routed extraction the same inputs asked at most 24.4 ps, and every other endpoint at most 28.4 ps, before the routed repair (``build/compact-hold/fill/eco.txt``)::

   routed setup 0.2 ps, hold -28.4 ps, macro inputs -24.4 ps
   repaired setup 14.5 ps, hold 10.0 ps, macro inputs 10.0 ps; 710 cells added
   router_violations 0
   antenna_violations 0

The repair kept its first round, in which its own extraction read setup +14.4 ps and hold +10.0 ps.
Before that round its timer read setup at -30.8 ps where the full extraction read +0.2 ps, since it prices only the nets that can decide timing exactly, and after it the two agree within 0.1 ps.

Results against run 19
----------------------

The sign-off figures of run 20 come from ``signoff run signoff/sdfec_1200_lp.toml -D flow=build/compact-hold --only slack,clocks,electrical,power,ir -j 4 --out build/signoff-hold`` (SIGNOFF PARTIAL, the five checks passed), the clock figures from the clock tree check (``scripts/clock_tree.py`` on the final database and SPEF), and the stop path and hold buffers from ``make compact-records COMPACT_BUILD=build/compact-hold`` and ``COMPACT_RECORD_BASE=1``, which times the same paths of run 19.

.. table:: Run 20 against run 19, both at 321.408 x 66.42 um

   ==================================== =================== ===================
   Figure                               Run 19 (3.0)        Run 20
   ==================================== =================== ===================
   setup at SS, sign-off                +11.0 ps            +5.6 ps
   hold at FF, sign-off                 +9.2 ps             +3.6 ps
   hold at SS, sign-off                 +7.3 ps             +31.4 ps
   setup and hold, flow's extraction    +14.0 ps, +9.1 ps   +14.5 ps, +10.0 ps
   hold buffers at macro inputs         447                 145
   stop path, flow's extraction         66.1 ps             75.8 ps
   placed cells                         50,226              48,306
   SLVT share of cells                  12.9%               13.7%
   clk insertion and skew at SS         247 ps, 55 ps       243 ps, 49 ps
   chain registers' spread at SS        3 ps                2 ps
   workload power                       109.8 mW            109.3 mW
   static drop, VDD and VSS             1.25%, 1.11%        1.39%, 1.13%
   spare clusters                       146                 146
   ==================================== =================== ===================

The routed repair put 145 hold buffers in front of the macro inputs, against 225 in 2.1 and 447 in 3.0.
The stop path is now posterior 5's read enable, with one hold buffer on it, at 75.8 ps, where run 19's was posterior 5's read address with six at 66.1 ps.
Hold at FF is the least margin of the run, 3.6 ps at posterior 6's wdata_in[2], where the flow's extraction gave the 10 ps of the margin, so the sign-off's extraction asks about 6.4 ps more there.
The static drop rises at VDD beside a memory clock gate's buffer (macro_gate_buffer10), and stays within the 2% limit.

Setup at the sign-off is 5.4 ps below run 19's.
Run 19's routed stage repaired setup from -20.0 ps, while run 20 reached detailed routing with 14.5 ps at global route and its routed repair ended at 14.5 ps on the flow's extraction, which the sign-off reads 8.9 ps lower.

The routed picture is ``img/routed_hold_3_1.png`` and the congestion map at global route ``img/congestion_hold_3_1.png``, both from ``build/compact-hold/reports``.
The repair is kept for 3.1, and both outline trials of ``24_outline_trials_3_1.rst`` run with it.
Run 20 was not signed off in full and has no views, since it is a trial of the flow on 3.0's outline.
