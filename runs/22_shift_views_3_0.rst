Shift models of release 3.0
===========================

The hand-off views of releases 1.0 to 2.2 model the func mode alone (design review, finding 16), so a top that times scan shift across eight copies has to load every copy's netlist and SPEF.
Release 3.0 now also hands over models of the shift mode, written from the routed database of run 19 (commit de17cc4, DEF sha256 prefix db8d15141b8f) by ``make lp-views`` at commit 4b6678d.
No layout was made.
The func models came out byte-equal to the committed ones, and ``signoff run signoff/sdfec_1200_lp.toml --only rebuilt`` passed 9 of 9 items with the three shift models among them.

Writing the models
------------------

``flow/handoff_timing.tcl`` takes ``HANDOFF_MODE=shift``, reads ``flow/handoff_model_shift.sdc`` in place of the func file, and reads the SPEF that the func session of its corner wrote instead of extracting again.
Everything after that is the func session's, so the carry-to-sum correction and the port-register latency tables are made the same way.
With scan_en and test_mode at 1 the model has the same 1,133 combinations of pin, related clock and timing type as the func model of its corner, with the values of the shift constraints.
Each session took 8 to 9 s::

   shift_timing_SS    8.7 s
   shift_timing_TT    7.8 s
   shift_timing_FF    8.4 s

The latency tables count 709 port registers on clk and 696 on axi_clk, as in the func models, since the port registers are found by the fanout of the timed ports and the same ports are timed in both modes.

Match with flat timing
----------------------

``make lp-check-liberty-shift`` runs the project's Liberty check with ``--mode shift`` on the committed shift models against the final netlist of run 19 on its own SPEF::

   SS setup           worst  -2.18 ps at setup s_axi_wdata[0] fall (flat 9856.93, Liberty 9854.75)
   SS clock-to-output worst  +1.12 ps at clock-to-output max scan_out[7] rise (flat 545.53, Liberty 546.65)
   SS no check on either side: hold axi_rst_n, hold rst_n, setup scan_en, hold scan_en, setup test_mode, hold test_mode
   PASS Liberty match in shift mode: worst difference to flat timing, at most 10 ps, over 640 ports: SS 2.2 ps (setup s_axi_wdata[0] fall); TT 2.8 ps (setup s_axi_wdata[0] fall); FF 2.6 ps (setup s_axi_wdata[0] fall)

.. table:: Largest difference of the shift models to flat shift timing, layout of run 19

   =============== ================================ =================================== ===================================
   Check           SS                               TT                                  FF
   =============== ================================ =================================== ===================================
   setup           -2.18 ps, s_axi_wdata[0] fall    -2.81 ps, s_axi_wdata[0] fall       -2.58 ps, s_axi_wdata[0] fall
   hold            +1.90 ps, s_axi_wdata[0] fall    +2.47 ps, s_axi_wdata[0] fall       +2.29 ps, s_axi_wdata[0] fall
   clock-to-output +1.12 ps, scan_out[7] late rise  +0.89 ps, chain_e_estimate[5] late  +0.82 ps, chain_e_estimate[1] late
   clock latency   +0.42 ps, clk latest fall        +0.63 ps, clk latest fall           +0.67 ps, clk latest fall
   =============== ================================ =================================== ===================================

The bad input of ``tests/scripts/run.sh liberty_shift`` moves the setup arc of scan_in[0] in a copy of the SS shift model by 11 ps, and the check failed on it::

   SS setup           worst -11.00 ps at setup scan_in[0] rise (flat 9817.22, Liberty 9806.22)
   FAIL Liberty match in shift mode: worst difference to flat timing, at most 10 ps, over 640 ports: SS 11.0 ps (setup scan_in[0] rise), 2 arcs over

Scan enable
-----------

The shift session also times scan_en with its case analysis taken off and a zero input delay against clk, over the 9,238 pins that it reaches::

   period 10000.0
   pins 9238
   farthest 1697.9 u_ctrl.edge_read_address[0]$_DFF_P_/SE
   nearest 0.1 u_axi_reset.sync1$_DFF_P_/SE
   setup 8275.4 u_edge.u_write_gate.u_icg/SE
   hold -304.9 u_axi_reset.sync1$_DFF_P_/SE

These are the SS figures, and ``doc/integration.rst`` (Release 3.0) gives all three corners with the budget that follows from them.

Not checked
-----------

The shift models were compared with flat timing of one copy only.
No two-copy shift path was timed, neither from the models nor flat, and the sign-off's own timing of the shift mode, which passed in run 19, reads the netlist and not the models.

Release run
-----------

``make signoff`` from a clean clone of commit edfa46a, with an empty build folder and an empty home, took 70 min 2 s and ended with exit 0::

   SIGNOFF PASS sdfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS sdfec_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200_spare: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF OPEN sdfec_1200_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sdfec_1200_lp: 30 passed; not applicable: lock, antenna, levels, faults
   PASS Liberty match in shift mode: worst difference to flat timing, at most 10 ps, over 640 ports: SS 2.2 ps (setup s_axi_wdata[0] fall); TT 2.8 ps (setup s_axi_wdata[0] fall); FF 2.6 ps (setup s_axi_wdata[0] fall)

Every own check passed on all six layouts, as did ``make equiv-eco``, ``make equiv-freeze``, ``make lp-units-test`` and ``make lp-gate-check-test``, and ``make test-checks`` then passed 15 of 15 in the same clone.
3.0's ``rebuilt`` check passed 9 of 9 with the shift models rebuilt from a layout of its own.
The final DEFs of 2.0, 2.1, 2.2 and 3.0 came out byte-equal to runs 10, 15, 16 and 19 (sha256 prefixes c0b702a570d0, b8eb90204df4, 557e819d6a6c and db8d15141b8f), and the checkout stayed clean.
The only open item is 2.2's frozen check of M1, the ``tool:`` row of ``signoff/pending``, which the sign-off gave again on its own run of the same layout with ``--only frozen`` (82 new VIA12 cuts read as changes of M1).
