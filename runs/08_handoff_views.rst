Hand-off views and two abutted copies
=====================================

``make handoff`` wrote the abstract, the Liberty views at SS, TT and FF, the SPEF, the SDC of each mode and the pin order from the layout of run 5 (commit 9de8e7c) in 34 s with ``-j 3``.
``make check-liberty`` then compared every arc of each view with flat timing of the final netlist on the same corner's SPEF, at the port budgets' driver and loads.

The first views failed at SS, on the setup of hd_ready alone.

.. code-block:: text

   SS setup           worst +12.08 ps at setup hd_ready rise (flat 759.01, Liberty 771.09)
   FAIL Liberty match: worst difference to flat timing, at most 10 ps, over 640 ports: SS 12.1 ps (setup hd_ready rise), 1 arcs over; TT 2.6 ps (setup hd_ready rise); FF 0.8 ps (setup s_axi_araddr[1] fall)

The worst path of hd_ready runs to u_io.fill[1] through two full adders, and in one of them from the carry output CON to the sum output SN, an arc that the ASAP7 Liberty gives FAx1.
With that arc disabled on all 1,161 full adders, flat timing gave hd_ready a slack of 771.07 ps, the model's figure to 0.02 ps, so the model writer leaves out paths through an arc from one output of a cell to another.
The same constraint came out with the netlist read in place of the database, with the input delays taken from the plain clock edge, and with the second-worst endpoint disabled.

Two fixes were weighed.

- Barring FAx1 from synthesis (build 5a, not committed) removed the arc, with 40,104 synthesized cells against 37,994, and 15 ps more setup slack in the flow's own final timing (50.5 against 35.5 ps at SS).
  Its starting utilization came to 47.4%, outside the 46% target within 1% that the outline was fixed for at RTL freeze, so the netlist stayed as it was.
- The timing session now times every port once with the carry-to-sum arcs and once without them, and ``flow/handoff_views.py`` adds the difference to the port's tables (commit d94d8fb).
  Only hd_ready differs in run 5, by 12.06 and 4.75 ps of setup (rising and falling) at SS and 2.51 ps at TT, and by 0.1 to 0.6 ps of hold.

.. table:: Worst difference of the views to flat timing, before and after the correction

   ====== ================================== ==================================
   Corner Before                             After
   ====== ================================== ==================================
   SS     12.1 ps, setup hd_ready rise       1.1 ps, setup s_axi_araddr[1] fall
   TT     2.6 ps, setup hd_ready rise        0.7 ps, setup s_axi_araddr[1] fall
   FF     0.8 ps, setup s_axi_araddr[1] fall 0.8 ps, setup s_axi_araddr[1] fall
   ====== ================================== ==================================

``make check-abutment check-pair-timing`` on the same layout and views gave these lines.

.. code-block:: text

   PASS abutment: the chain pins meet pin for pin in the LEF and the GDS, nothing else reaches the shared edge, rows, rails and straps line up (build/pair/sdfec_pair.gds)
   liberty: the east clocks may come 95.9 ps late (hold) or 547.9 ps early (setup); worst slack there +0.1 and +0.1 ps, 1 ps further -0.9 and -0.9 ps
   flat: the east clocks may come 95.9 ps late (hold) or 549.6 ps early (setup); worst slack there +0.1 and +0.1 ps, 1 ps further -0.9 and -0.9 ps
   PASS pair timing: 21 chain bits at an offset of +0 ps, liberty setup +548.0 ps (depth[0] at SS), hold +96.0 ps (estimate[1] at FF); the east clocks may come 95.9 ps late or 547.9 ps early; flat within 1.7 ps of liberty

The pair was timed before the correction, which changed no chain arc.
Only the chain paths between the copies are timed as a pair, and only abutment in the same orientation (R0) was checked.
The spacing across the shared edge was measured between bounding boxes against the plain spacing rules of the technology LEF, without end-of-line or corner rules.
