Release 1.0
===========

The release was built from a clean clone of commit e718e97 with an empty build folder, outside any other folder of the project.
``make signoff`` ran the flow to GDS and the hand-off views, then ``signoff run signoff/sdfec.toml`` and ``make checks``, in 27 min 38 s.
``signoff run signoff/sdfec.toml --release -j 5 --out build/signoff-release`` then judged the same build with the release bars, and ``make test-checks`` showed each own check failing on its bad input.
The layout came out equal to run 5: its final DEF is byte-equal to run 5's, its GDS holds the same geometry (KLayout's LayoutDiff, which leaves out the dates that differ), the committed views matched the rebuilt ones (rebuilt, 5 of 5), and every recorded figure lay within its bound of ``signoff.csv`` (record, 21 of 21).

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sdfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS Liberty match: worst difference to flat timing, at most 10 ps, over 640 ports: SS 1.1 ps (setup s_axi_araddr[1] fall); TT 0.7 ps (setup s_axi_araddr[1] fall); FF 0.8 ps (setup s_axi_araddr[1] fall)
   PASS abutment: the chain pins meet pin for pin in the LEF and the GDS, nothing else reaches the shared edge, rows, rails and straps line up (build/pair/sdfec_pair.gds)
   PASS pair timing: 21 chain bits at an offset of +0 ps, liberty setup +548.0 ps (depth[0] at SS), hold +96.0 ps (estimate[1] at FF); the east clocks may come 95.9 ps late or 547.9 ps early; flat within 1.7 ps of liberty

The release run printed the same verdict, ``SIGNOFF PASS sdfec: 29 passed``, and its report holds no open item.
In the clone the lock check has no locked limits to compare and is not applicable; in the project's own folder ``signoff lock`` passes.
All eight own checks passed after the sign-off, and ``make test-checks`` passed 12 of 12 bad-input cases.
CI (``.ci/run``) passed on a clean clone of the same commit with an empty HOME in 786 s.

.. table:: Figures that moved since run 4

   ======================= ================= ==================
   Figure                  Run 4 (5135d6c)   Release (e718e97)
   ======================= ================= ==================
   placed cells            48,460            46,748
   hold buffers            4,787             3,021
   func setup at SS        +86.6 ps          +42.5 ps
   func hold at FF         +12.3 ps          +11.9 ps
   clk insertion at SS     216 ps (mean)     234 ps (mean)
   IR drop, VDD            1.36%             1.35%
   power in the workload   110.9 mW          110.8 mW
   ======================= ================= ==================

Not run in the release: DRC windows beyond the default draw (the further draws of ``09_drc_draws.rst`` ran on the build of run 5, which has the same GDS), and mirrored abutment.
