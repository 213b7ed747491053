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

The pair was timed before the correction, which changed no chain arc, and the release build gave the same figures.

.. table:: Slack of every chain bit between two copies in phase, Liberty / flat, ps

   ============= =============== =============== =============== ===============
   Chain bit     Setup SS        Setup TT        Hold TT         Hold FF
   ============= =============== =============== =============== ===============
   depth[0]      +548.0 / +549.7 +692.3 / +693.6 +175.3 / +175.1 +119.3 / +119.1
   depth[1]      +603.9 / +605.5 +725.8 / +727.0 +144.7 / +144.6 +100.3 / +100.2
   depth[2]      +607.3 / +608.9 +727.9 / +729.1 +142.8 / +142.7 +99.1 / +99.0
   depth[3]      +611.2 / +612.4 +730.2 / +731.4 +140.5 / +140.5 +97.5 / +97.4
   estimate[0]   +611.0 / +612.0 +729.4 / +730.4 +140.5 / +140.5 +96.1 / +96.1
   estimate[1]   +611.2 / +612.3 +729.7 / +730.8 +140.4 / +140.4 +96.0 / +96.0
   estimate[2]   +610.9 / +611.9 +729.8 / +730.8 +141.2 / +141.3 +98.4 / +98.5
   estimate[3]   +611.8 / +612.8 +731.0 / +732.0 +140.0 / +140.0 +96.9 / +96.9
   estimate[4]   +614.7 / +615.7 +732.4 / +733.5 +138.8 / +138.9 +96.7 / +96.7
   estimate[5]   +614.5 / +615.5 +732.5 / +733.5 +139.0 / +139.2 +96.7 / +96.7
   estimate[6]   +611.8 / +613.0 +730.9 / +732.1 +140.2 / +140.1 +97.0 / +96.9
   estimate[7]   +604.6 / +605.5 +726.5 / +727.5 +144.2 / +144.3 +99.5 / +99.6
   iterations[0] +604.8 / +606.5 +726.7 / +728.0 +143.8 / +143.6 +99.2 / +99.0
   iterations[1] +606.1 / +607.4 +726.9 / +727.9 +143.7 / +143.7 +98.2 / +98.2
   iterations[2] +602.6 / +604.0 +722.0 / +723.1 +143.6 / +143.6 +99.8 / +99.7
   iterations[3] +610.6 / +611.5 +730.3 / +731.2 +140.8 / +140.9 +97.3 / +97.4
   iterations[4] +608.2 / +609.4 +728.6 / +729.8 +142.4 / +142.3 +98.4 / +98.3
   iterations[5] +612.5 / +613.5 +731.5 / +732.5 +139.4 / +139.5 +96.2 / +96.3
   iterations[6] +609.8 / +611.0 +729.5 / +730.8 +141.3 / +141.2 +97.7 / +97.5
   iterations[7] +612.6 / +613.7 +731.5 / +732.6 +139.5 / +139.5 +96.3 / +96.3
   valid         +607.8 / +609.0 +729.0 / +730.2 +142.4 / +142.4 +98.0 / +97.9
   ============= =============== =============== =============== ===============

Only the chain paths between the copies are timed as a pair, and only abutment in the same orientation (R0) was checked.
The spacing across the shared edge was measured between bounding boxes against the plain spacing rules of the technology LEF, without end-of-line or corner rules.
