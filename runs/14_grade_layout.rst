Layout of the 1.2 GHz grade
===========================

Runs 9 and 10 took the grade through the whole flow, from synthesis to GDS, in its flow folder (``make grade``), and timed each layout in the sign-off.
Run 9 is commit 3dea72a, with the first grade patch: the lane sums formed beside the minimum select, the egress credit for both values of hd_ready and the AXI read address register, at the higher synthesis effort.
Run 10 is commit e6911c6, which adds the egress terms for both values of hd_ready and the slew repair with margin at global route (``grade/flow/route_global.tcl``).
Each run took about 4 minutes of flow on 8 threads, of which detailed routing took 88 s in run 10.

Run 9
-----

Global routing had no overflow (24.5% of tracks), with +16.0 ps of setup and +15.0 ps of hold on its wires, so detailed routing started, and it ended with no router or antenna violations.
``signoff run signoff/sdfec_1200.toml -D flow=build/grade-t3 --only slack,electrical,clocks,frozen,ir,power`` then passed the timing and failed the electrical check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 197 s
   FAIL  electrical   11 of 13 items passed, 374 s
           fail slew/func/SS: 7 pins over; worst load_slew5687/A 0.3212 ns (at most 0.32), rebuffer6881/A 0.3209 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 375 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  clocks       16 of 16 items passed, 1044 s
   figures: power_mw=126.94 period_ns=0.833 setup_slack_ns=0.011713 hold_slack_ns=0.004014

The seven pins are inputs of repair buffers on long nets, each 0.1 to 1.2 ps over the slow corner's 320 ps limit on the sign-off's extraction, which the flow's repair had left just under the limit on its estimates.
The worst setup path came from hd_ready into the egress buffer's fill count (+11.7 ps), and the worst hold path at FF ran from the reverse shifter into a posterior memory's write data (+4.0 ps).
The frozen check passed, so the layout kept the ports, pin shapes, pin order and outline of the routed 1.0 DEF.

Run 10
------

Run 10 repairs slew at global route with a tenth of the limit in hand, and forms every egress term that hd_ready reaches for both values of the port, which takes the adder of the fill count and the decode of the entry clock-gate enables off the path from the pin.
Its global route had no overflow (24.5% of tracks), +16.9 ps of setup and +15.0 ps of hold, and its detailed route no violations.
``signoff run signoff/sdfec_1200.toml --record`` on the build of run 10 gave SIGNOFF PASS in 22 min 46 s:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  electrical   13 of 13 items passed, 305 s
   PASS  slack        36 of 36 items passed, 317 s
   PASS  frozen       4 of 4 items passed, 324 s
   PASS  drc          3 of 3 items passed, 1301 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=126.96 period_ns=0.833 setup_slack_ns=0.02675 hold_slack_ns=0.010567 ...
   SIGNOFF PASS sdfec_1200: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Sign-off of runs 9 and 10, SS for setup and FF for hold

   =============================== ================================== ==================================
   Figure                          Run 9                              Run 10
   =============================== ================================== ==================================
   setup, func                     +11.7 ps, hd_ready to u_io.fill[0] +26.8 ps, a lane's old_values to
                                                                      q_register
   hd_ready into the egress        +11.7 ps                           +31.3 ps, to an entry clock-gate
                                                                      enable
   output setup, func              +116.7 ps, hd_data[1]              +114.3 ps, llr_ready
   hold, func                      +4.0 ps, u_rev to a posterior      +10.6 ps, a scan hop from a lane
                                   memory's write data                to u_fwd
   setup and hold, shift           +411.9 ps, +4.0 ps                 +421.7 ps, +10.6 ps
   pins over the slew limit at SS  7                                  0
   static IR drop                  1.53% VDD, 1.22% VSS               1.52% VDD, 1.21% VSS
   power in the workload           126.9 mW                           127.0 mW
   placed cells                    47,090                             46,245
   =============================== ================================== ==================================

The worst paths of run 10 at SS are two lane paths from the stored position of the old message to Q (+26.8 and +29.4 ps), a lane path from the controller's edge index (+31.0 ps), hd_ready into an entry clock-gate enable (+31.3 ps) and llr_last into a posterior write enable (+32.1 ps), all within 6 ps of each other.
The AXI write decode follows at +104.6 ps.
The table below gives the worst path into each unit of run 10, timed by ``scripts/unit_paths.tcl`` on the flow's own extraction at SS, which comes within 4 ps of the sign-off's on the lanes (+23.0 ps against +26.8 ps).

.. table:: Worst setup path into each unit, run 10, func mode at SS after routing

   =================== ========= ======================================================================= =====
   Unit                Slack     Worst path                                                              Depth
   =================== ========= ======================================================================= =====
   governor            +32.1 ps  u_axi.estimate_threshold[3][2] to u_governor.estimate_level_held[1]     14
   ingress and egress  +34.0 ps  hd_ready to u_io.gen_entry[3].u_gate_entry.u_icg/ENA                    6
   syndrome            +41.9 ps  u_rev.data_out[383] to u_syndrome.row_change[1][28]                     13
   reverse shifter     +38.4 ps  llr_valid to u_rev.u_gate_output.u_icg/ENA                              4
   forward shifter     +74.0 ps  gen_post[1].u_post.read_data[23] to u_fwd.data_out[143]                 8
   check lanes         +23.0 ps  gen_lane[53].u_lane.old_values[10] to gen_lane[53].u_lane.q_register[1] 20
   controller          +34.2 ps  llr_last to u_ctrl.post_write_enable[4]                                 10
   check memory        +91.5 ps  gen_lane[59].u_lane.new_values[1] to u_check.u_macro/wd_in[237]         6
   edge memory         +138.4 ps u_ctrl.token[4][19] to u_edge.u_macro/waddr_in[4]                       12
   posterior memories  +108.3 ps u_governor.cap[1] to gen_post[7].u_post.u_macro/ren_in                  9
   chain               +102.2 ps u_core_reset.lead[1] to u_chain.exit_depth[0]                           13
   AXI slave (axi_clk) +108.9 ps s_axi_awaddr[3] to u_axi.control[2]                                     9
   output ports        +203.4 ps u_axi.read_ready to s_axi_arready                                       4
   =================== ========= ======================================================================= =====

The clock tree of 1.0 served the grade unchanged.
The sign-off puts the mean clk arrival at the port registers at 229.2 ps at SS and their spread at 33.2 ps, against a bound of 41.7 ps (5% of the period), and the own clock check gives 262 ps of insertion and 63 ps of skew over every flop at SS, with the chain registers within 2 ps.
The registers behind llr_ready and the hard decisions are clocked at 222.4 to 235.4 ps at SS (``make grade-check-output-clock``), under the 260 ps of finding G1.

The project's own checks passed on the layout of run 10 (``make grade-checks``):

.. code-block:: text

   PASS output clock: 67 output registers, latest insertion 235.4 ps at u_io.llr_ready$_DFF_P_/CLK (at most 260 ps)
   PASS scan shift: 16 chains of 553 to 554 flops (8 inverting), 8856 bits shifted through, 0 wrong, 0 unknown
   PASS control outputs after reset: 0 of 9 control outputs unknown over 104 cycles
   PASS utilization: 46.5% at the floorplan (target 46% within 1%), 53.4% placed: cells 7089, taps 103, macros 3710 of 20432 um2
   PASS clock tree: insertion/skew and chain spread in ps (limits 350/80, 25): SS axi_clk 236/5 clk 262/63, chain 2; TT axi_clk 176/4 clk 194/47, chain 2; FF axi_clk 142/5 clk 157/38, chain 2
   PASS SLVT share: SLVT 8.2% of 46245 cells (at most 28%), LVT 22.2%, RVT 69.7%
   PASS Liberty match: worst difference to flat timing, at most 10 ps, over 640 ports: SS 2.0 ps (setup s_axi_awaddr[0] rise); TT 1.3 ps (setup s_axi_awaddr[0] rise); FF 1.1 ps (setup s_axi_awaddr[0] rise)
   PASS abutment: the chain pins meet pin for pin in the LEF and the GDS, nothing else reaches the shared edge, rows, rails and straps line up
   PASS pair timing: 21 chain bits at an offset of +0 ps, liberty setup +366.5 ps (iterations[6] at SS), hold +104.8 ps (estimate[0] at FF); the east clocks may come 104.8 ps late or 366.4 ps early; flat within 1.8 ps of liberty

The views that ``make grade-views`` wrote from run 10 are committed in ``views/2.0/``, and their abstract and pin order equal those of 1.0 byte for byte.
``img/routed_grade.png`` is the routed layout of run 10 (``flow/picture.tcl``), with the memories in the spine and the far ends of the wings free as in 1.0.

Release run
-----------

``make signoff`` ran from a clean clone of commit e0971b1 with an empty build folder, outside any other folder of the project, and took 75 min 12 s.
It rebuilt 1.0 to GDS, applied the ECO of 1.1, laid out the grade and wrote the views of all three releases, then gave SIGNOFF PASS on ``signoff/sdfec.toml`` (29 checks passed), ``signoff/sdfec_eco.toml`` (30) and ``signoff/sdfec_1200.toml`` (30, with the run record 21 of 21 and the goals 11 of 11), and every own check passed on the three layouts, with ``make equiv-eco``.
The grade's final DEF is byte-equal to that of run 10, the committed views of all three releases equal the rebuilt ones, and the checkout stayed clean.
``signoff run signoff/sdfec_1200.toml --release -j 6 --out build/signoff-release-2.0`` on the same build then gave SIGNOFF PASS with 30 checks passed and nothing open, in 27 min 22 s.
The lock check is not applicable in a clean clone, which has no locked limits beside it, and passes in the project's own folder (3 of 3 in run 10).

.. code-block:: text

   SIGNOFF PASS sdfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS sdfec_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sdfec_1200: 30 passed; not applicable: lock, antenna, levels, faults

Not checked
-----------

The DRC deck ran on the 47 windows of the default draw in this run, and eight further draws brought the grade to 170 of the 231 windows (``15_drc_windows_2_0.rst``).
The sign-off's equivalence of the RTL and the final netlist rests on 20,000 random cycles for 6 of 28,260 compare points (u_governor.group_count), as for 1.0.
The memories' timing and power are estimates from their typical views.
