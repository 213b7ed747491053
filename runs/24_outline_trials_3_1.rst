Outline trials of release 3.1 (runs 21 and 22)
==============================================

Two outlines of about 17,900 um2 were laid out through global route with the flow of run 20 (``23_hold_repair_3_1.rst``), from 3.0's patched RTL:

- run 21, 5:1, 298.944 x 59.94 um (17,919 um2), by ``make compact-route-global COMPACT_BUILD=build/compact-5to1 "COMPACT_DIE=298.944 59.94"``;
- run 22, 4.55:1, 285.12 x 62.64 um (17,860 um2), by ``make compact-route-global`` in ``build/compact``.

Both ran with the flow of commit d9d50cd and a placement density of 0.70, before the pin step kept 3.0's pin order (``flow/place_pins.py --keep-order``), which later moved four scan pins of the 4.55:1 outline by 2.3 to 3.5 um on the south edge.
The synthesized netlist fills 55.0% of the 5:1 core and 55.2% of the 4.55:1 core.
Unit paths, the wires across the check memory's column and the stop path come from ``make compact-records`` in each folder, and run 19's from ``make compact-records COMPACT_RECORD_BASE=1``.

The check memory's column
-------------------------

The check memory (33.25 x 46.8 um) closes the west end of the spine and blocks M1 to M4, so every wire between the west wing and the spine crosses its column on M4 and M6 in the rows above and below it, or on M5 and M7 in the other direction.
``compact/column_usage.tcl`` counts the nets whose global-route guides on each horizontal layer span the column's middle, against the tracks of that layer at that x.
Supply straps are not taken off the tracks, so the shares are lower bounds.

.. table:: Nets across the check memory's column at global route, against the tracks there

   ====== ================ ================ ================
   Layer  Run 19 (3.0)     Run 22 (4.55:1)  Run 21 (5:1)
   ====== ================ ================ ================
   M2     238 of 507, 47%  223 of 409, 55%  245 of 339, 72%
   M4     272 of 409, 67%  245 of 330, 74%  262 of 274, 96%
   M6     648 of 1038, 62% 648 of 979, 66%  713 of 937, 76%
   all    1158 of 1954,    1116 of 1718,    1220 of 1550,
          59%              65%              79%
   ====== ================ ================ ================

At 5:1 the M4 rows beside the memory are full, and the congestion map (``img/congestion_5to1_3_1.png``) shows demand over capacity along the south edge below the memory and the west half of the spine.
At 4.55:1 the same map (``img/congestion_455_3_1.png``) has its red only in the channels between the posterior macros, as in 3.0.
Neither run had overflow at global route.

Timing
------

The worst setup path into each unit at SS on the placed layout, by ``scripts/unit_paths.tcl`` (the script of 2.1's and 3.0's records), in ps:

.. table:: Worst setup slack by unit at placement, SS

   ================== ============ =============== ============
   Unit               Run 19 (3.0) Run 22 (4.55:1) Run 21 (5:1)
   ================== ============ =============== ============
   governor           4.4          17.8            17.0
   egress_ingress     70.1         82.2            65.2
   syndrome           57.0         52.9            -59.0
   reverse_shifter    44.7         54.1            31.3
   forward_shifter    93.3         80.6            -10.2
   check_lanes        -19.0        -20.8           -77.4
   controller         103.5        114.2           62.0
   check_memory       160.5        163.2           147.8
   edge_memory        284.0        287.0           282.9
   posterior_memories 85.6         212.0           151.6
   chain              55.4         67.4            33.5
   axi                158.6        182.3           108.4
   outputs            271.5        311.0           322.2
   ================== ============ =============== ============

From hd_ready the worst placed path keeps 77.6 ps in run 19, 61.2 ps at 5:1 and 80.6 ps at 4.55:1 (``lp/named_paths.tcl``; the 4.55:1 figure is from the placement of run 23, the same outline with the four scan pins moved).
The stop path to the posterior reads keeps 85.6, 151.6 and 246.5 ps, since the hold buffers that held it back in run 19 are no longer put in before routing.
At global route, with the macro inputs left out of the hold figures, run 22 had setup +17.7 ps and hold +13.3 ps, run 21 +11.8 ps and +15.0 ps, against +3.2 ps and +15.0 ps in run 19.
The lanes at 5:1 miss by 77.4 ps at placement, four times run 19's miss, and the syndrome and forward shifter paths, which cross the spine, miss as well; their cause was not traced further than the crowding at the check memory's column.

Static drop
-----------

Whether the top's M8 straps every 20 um of 3.0 still serve was judged with ``compact/drop_estimate.tcl``, which feeds the block's M7 straps where each M8 strap crosses them and solves the grid with the timer's power at TT and its default activity, on the global-route database of each run.
It reads run 19 at 2.13% on VDD and 1.89% on VSS, where the sign-off gives 1.25% and 1.11% in the workload, so its figures are scaled by 0.587 below to compare with the sign-off's.
The 4.55:1 figures are from the global-route database of run 23, the same outline.

.. table:: Static drop, estimate scaled to run 19's sign-off, VDD and VSS

   ============================================ =============== ===============
   M8 plan of the top                           4.55:1          5:1
   ============================================ =============== ===============
   3.0's, every 20 um, VDD 13.21, VSS 3.21 um   1.25%, 1.43%    1.27%, 1.40%
   3.1's, every 15 um, VDD 8.82, VSS 1.32 um    1.23%, 1.10%    1.14%, 1.22%
   ============================================ =============== ===============

With 3.0's plan the rows above the top VSS strap at 43.21 um are fed from one side, and VSS rises by about 0.3 points, less than the plan's forecast of 1.8 to 2.2%.
A strap of each net every 15 um, the VSS straps 1.32 um inside the north and south edges and the VDD straps 8.82 um inside them, is the same plan seen from either edge, so a row of copies needs no mirrored pattern, and it brings VSS back to 3.0's figure.
The integration notes give this plan, and the sign-off of 3.1 feeds the grid by it.

Choice
------

The 4.55:1 outline, 285.12 x 62.64 um, is fixed in ``compact/compact.mk``.
At 5:1 the M4 tracks beside the check memory are 96% taken at global route, and the lanes, the syndrome and the forward shifter miss at placement by 10 to 77 ps, where 4.55:1 matches run 19 unit by unit and leaves the check memory's column at 74% on M4.
Both outlines keep the drop within 2% with either plan.
Run 21 was not routed in detail, so whether 5:1 could be closed with more repair was not tried.

The placed pictures are ``img/placed_455_3_1.png`` and ``img/placed_5to1_3_1.png``.
Both leave the far ends of the wings lightly filled, less so than run 19.
