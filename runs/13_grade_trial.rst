Trial of the 1.2 GHz grade
==========================

The trial took the 1.1 RTL with no timing change (``rtl/`` with ``eco/last_status.patch`` and an empty grade patch) through synthesis and placement at clk 0.833 ns and axi_clk 1.666 ns, in the grade's flow folder with ``grade/constraints/sdfec_func.sdc``.
The scan flops, clock gates, OCV and uncertainty were in, and timing was taken at SS on placement estimates with ideal clocks.
Run 7 used the 1.0 synthesis script unchanged, and run 8 the same script at the higher effort (``tools/grade/synth.tcl``).
``scripts/unit_paths.tcl`` gives the worst setup path into the registers and macro pins of each unit (``make grade-units``).

.. table:: Worst setup path into each unit, run 7 (1.0 synthesis), func mode at SS

   ====================== ========= ========================================== ============================================ =====
   Unit                   Slack     Startpoint                                 Endpoint                                     Depth
   ====================== ========= ========================================== ============================================ =====
   governor               -8.7 ps   u_syndrome.row_active[0]                   u_governor.group_count[1][3]                 18
   ingress and egress     +25.1 ps  hd_ready                                   u_io.credit_one                              7
   syndrome               +29.0 ps  u_rev.data_out[263]                        u_syndrome.row_change[1][21]                 9
   reverse shifter        +72.5 ps  gen_lane[51].u_lane.posterior_new[0]       u_rev.data_out[480]                          7
   forward shifter        +10.2 ps  gen_post[7].u_post.read_data[47]           u_fwd.data_out[247]                          9
   check lanes            -41.0 ps  gen_lane[22].u_lane.new_values[9]          gen_lane[22].u_lane.posterior_new[4]         19
   controller             +54.9 ps  u_ctrl.slot                                u_ctrl.group_address[6][0]                   15
   check memory           +103.4 ps u_ctrl.lane_plane_select[2]                u_check.u_macro/wd_in[203]                   6
   edge memory            +273.6 ps gen_lane[6].u_lane.q_register[7]           u_edge.u_macro/wdata_in[6]                   3
   posterior memories     +172.5 ps u_governor.cap[3]                          gen_post[6].u_post.u_macro/ren_in            8
   chain                  +64.1 ps  u_core_reset.lead[1]                       u_chain.exit_iterations[2]                   18
   AXI slave (axi_clk)    +8.8 ps   s_axi_araddr[11]                           u_axi.read_data[8]                           22
   output ports           +266.2 ps u_axi.write_ready                          s_axi_wready                                 2
   ====================== ========= ========================================== ============================================ =====

Run 7 missed by 41.0 ps (TNS -625.7 ps) with 42,716 cells placed.
The lane path runs from the stored position of the first minimum through the compare with the edge index, the minimum select and the message sign into the 9-bit adder, whose carry synthesis built as a ripple of seven single-drive full adders (FAx1, 283 ps of the path), and on to the saturation.
The governor's worst path counts the flags of iteration 1 straight from the syndrome's bank registers through a 16-flag adder tree, 18 cells deep.
Every other unit met the period, the AXI read path from s_axi_araddr through the register decode and the read multiplexer by 8.8 ps.
The misses are far smaller than the plan's estimates, which scaled the 1.0 record, because synthesis and the placement repairs at 0.833 ns took faster cells where 1.0 had not needed them: 9.4% of the placed cells of run 7 are SLVT, against 4.2% of the routed 1.0 layout.

.. table:: Worst setup slack by unit, runs 7 and 8, func mode at SS

   ====================== ========= ========= ==============================================================
   Unit                   Run 7     Run 8     Worst path of run 8
   ====================== ========= ========= ==============================================================
   governor               -8.7 ps   -2.2 ps   u_governor.weight_level_held[0] to u_governor.cap[0]
   ingress and egress     +25.1 ps  +15.8 ps  hd_ready to u_io.credit_one
   syndrome               +29.0 ps  +50.4 ps  u_rev.data_out[455] to u_syndrome.row_change[2][59]
   reverse shifter        +72.5 ps  +6.1 ps   gen_lane[5].u_lane.posterior_new[2] to u_rev.data_out[50]
   forward shifter        +10.2 ps  +97.6 ps  gen_post[7].u_post.read_data[18] to u_fwd.data_out[346]
   check lanes            -41.0 ps  +16.1 ps  u_ctrl.lane_edge_2[11] to gen_lane[44].u_lane.posterior_new[3]
   controller             +54.9 ps  +33.7 ps  u_ctrl.reading_out to u_ctrl.group_address[7][1]
   check memory           +103.4 ps +147.2 ps u_ctrl.lane_plane_select[5] to u_check.u_macro/wd_in[166]
   edge memory            +273.6 ps +287.0 ps u_ctrl.token[4][18] to u_edge.u_macro/waddr_in[4]
   posterior memories     +172.5 ps +228.7 ps u_governor.cap[3] to gen_post[7].u_post.u_macro/ren_in
   chain                  +64.1 ps  +71.5 ps  u_chain.entry_iterations[4] to u_chain.exit_iterations[1]
   AXI slave (axi_clk)    +8.8 ps   -12.3 ps  s_axi_araddr[10] to u_axi.read_data[4]
   output ports           +266.2 ps +247.7 ps u_axi.read_data[6] to s_axi_rdata[6]
   ====================== ========= ========= ==============================================================

At the higher effort the lanes met the period at placement, and run 8 missed by 17.7 ps (TNS -98.5 ps) with 37,556 synthesized and 42,361 placed cells, against 38,922 and 42,716 in run 7.
The worst paths then were the AXI read path (-12.3 ps, 24 cells deep from the port), the governor's table select (-2.2 ps, single-drive RVT cells that repair sizes after the tree) and the hd_ready credit count (+15.8 ps behind the 450 ps input budget).
The slack of a unit moves by up to 60 ps from one synthesis to the next at placement (the reverse shifter from +72.5 to +6.1 ps, the forward shifter from +10.2 to +97.6 ps), so a single placement does not rank the units below about 50 ps.
The changes that followed are listed in ``doc/plan.rst``, section "Speed grade 1.2 GHz", and the layout runs in ``14_grade_layout.rst``.

Hold with ideal clocks missed by up to 49.2 ps in both runs, on scan hops and on the paths between clk and axi_clk registers, and was left to hold repair after the tree.
Global routing of run 7 had no overflow (24.1% of tracks).
Not run on either: the clock tree, routing and sign-off.
