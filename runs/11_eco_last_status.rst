ECO of release 1.1: LAST_STATUS
===============================

Run 6 made release 1.1 from the routed database of release 1.0 by ``make eco`` at commit 429a9a1, which adds LAST_STATUS (0x090, ``doc/interface.rst``) through ``eco/last_status.patch`` and the ECO scripts that the design plan describes under Engineering changes.
Every figure below comes from ``build/eco`` of that run, and the timing and layout figures from ``signoff run signoff/sdfec_eco.toml --record`` on it, which gave SIGNOFF PASS with 30 checks passed in 27 min 44 s.
The 1.0 figures are those of the release run of e718e97 (``10_release.rst``).

Patch
-----

.. table:: Size of the patch

   ============================== ==========================================================================
   Item                           Size
   ============================== ==========================================================================
   RTL                            ``rtl/sdfec_axi.sv`` +20 and -2 lines, ``rtl/sdfec.sv`` +1 line
   bench                          ``tb/sdfec_tb.sv`` +332 and -19 lines, ``tests/units/tb_sdfec_axi.sv`` +115
                                  and -12 lines
   registers                      32 added (u_axi.last_status), 38 altered (read_data, read_ready,
                                  read_status, write_ready, write_status)
   synthesized cells of the patch 811: 32 flip-flops and 779 gates, with 675 nets of 1.0 reused
                                  (``build/eco/patch/cones.txt``)
   ============================== ==========================================================================

A whole synthesis of the patched RTL gives 38,066 cells against 37,994 for 1.0, and the structure behind 10,183 register input pins differs between the two, u_governor.group_count among them, although the change reaches only the 70 listed.
The patch therefore takes from it only the cones of those registers, and ``make equiv-eco`` proved the 1.0 synthesized netlist with the patch equal to the patched RTL in 14 s.

The patch is large for the change it makes.
Each of the 38 altered registers takes its whole new cone, so the AXI read path is built again from the read address to read_data, and 779 gates are added and 631 removed for one 32-bit register.
A change that kept the 1.0 read multiplexer and put one select stage for LAST_STATUS after it would need about one multiplexer input for each of the 32 read_data bits and a decode term, so a small fraction of these cells.
A metal-only change of this size would also not fit the spare cells of a layout, since 1.0 has none placed for it.
The ECO stands as signed off, and the README lists this among the open items.

Layout
------

.. table:: Cells and nets of the layout change (sign-off frozen and placement)

   ================== ======================================================================================
   Figure             Value
   ================== ======================================================================================
   cells added        894: 779 gates and 32 flops of the patch, 57 hold buffers, 15 setup buffers, 7 slew
                      buffers, 4 buffers at the entries of the scan runs (goal: at most 952)
   cells removed      631, the gates of the 1.0 read path and register decode that the change leaves unloaded
   cells resized      0
   cells moved        0 (goal: 0)
   nets rerouted      4,026
   placed cells       47,011 (1.0: 46,748)
   scan chains        16 of 550 to 559 flops (1.0: 550 and 551), four chains with a run of eight new flops
   ================== ======================================================================================

The frozen check passed on ports, pins, pin order, outline, placement and clock tree, with the 631 removed cells and the 32 new clock sinks as its exceptions (``signoff/sdfec_eco_frozen.toml``).
The patch's cells stand between the memories of the spine's west half and below the AXI pins, as ``img/eco_patch.png`` shows (``eco/picture.tcl`` on the 1.1 DEF, every other cell taken out), and ``img/routed_eco.png`` is the routed 1.1 layout.

.. table:: Sign-off slack before and after the ECO

   ================ ========= =========
   Check            1.0       1.1
   ================ ========= =========
   setup, SS, func  +42.5 ps  +43.1 ps
   setup, FF, func  +273.0 ps +272.3 ps
   hold, SS, func   +25.3 ps  +27.6 ps
   hold, FF, func   +11.9 ps  +12.5 ps
   setup, SS, shift +445.9 ps +445.9 ps
   setup, FF, shift +471.7 ps +471.7 ps
   hold, SS, shift  +25.3 ps  +27.6 ps
   hold, FF, shift  +11.9 ps  +12.5 ps
   ================ ========= =========

The worst paths of both designs lie in 1.0 logic, the governor's lookup for setup and a scan hop for hold.
The new logic was timed apart in a layout session on the sign-off's extraction of each corner, with ``constraints/sdfec_func.sdc`` and its 102 endpoints.

.. table:: Worst paths through the new logic

   ====== ======== ========================================================= ========
   Corner Check    Path                                                      Slack
   ====== ======== ========================================================= ========
   SS     setup    hd_ready to u_axi.last_status[20]/D, through the enable    +93.8 ps
                   of the 32 new flops (one BUFx5 for the 32 loads)
   SS     setup    s_axi_araddr[10] to u_axi.read_data[30]/D, 17 cells       +138.8 ps
   FF     hold     u_axi.last_status[7] to u_axi.last_status[0]/SI, a hop    +17.2 ps
                   inside a scan run
   FF     hold     s_axi_wvalid to u_axi.write_ready/D                       +21.0 ps
   ====== ======== ========================================================= ========

Other sign-off figures of 1.1: 110.9 mW in the workload (1.0: 110.8 mW), IR drop 1.35% on VDD and 1.08% on VSS as in 1.0, coverage 100% of lines and 99.2% of branches, mutants 29 of 30 and 19 of 20 (``tb/README.rst``).
The project's own checks passed on the 1.1 layout (``make eco-checks``): scan shift through 16 chains of 550 to 559 flops, SLVT 4.3%, clock insertion 254 ps and skew 50 ps at SS, chain register spread 2 ps, the 1.1 views within 0.9 ps of flat timing, abutment, and the two-copy chain at +548.1 ps setup and +95.8 ps hold.

Time
----

The ECO's stages took 207 s (``build/eco/logs/times.txt``: synthesis 10.9 s, layout 37.9 s, detailed routing 123.4 s, fill 2.7 s, final 12.2 s, netlist 2.5 s, GDS 15.2 s, reference netlist 1.8 s), and ``make eco`` 4 min 19 s with the patch and the pictures.
The 1.0 flow's stages from synthesis to GDS took 232 s in the release build, so the ECO is no faster: its detailed routing took twice the full flow's 58 s, because the router passes over the whole die again and rips up neighbours of the changed nets.
What the ECO keeps is the 1.0 placement and every 1.0 cell, so only the change and its neighbourhood need to be verified again.

What failed on the way
----------------------

- The first reference was the whole synthesis of the patched RTL. Against it, 10,183 register input pins that the change does not reach would rest on proofs of a different structure. The reference became the 1.0 synthesized netlist with the patch.
- That reference first failed the equivalence checker, because the new flops had no clock pin connected (``eco/cones.py`` left out every CLK pin). Added flops now take their CLK from the synthesis.
- In the first layout the added cells went to the mean of their pins and were legalized only. 198 cells moved over 12 rows, 182 global-route edges exceeded their adjusted capacity, and the detailed route still had about 100 violations after 30 iterations, most of them shorts on M6 at x = 113 um, y = 31 to 36 um, so it was stopped. Global placement of the added cells alone, with every 1.0 cell locked, left 26 cells moved that far and 8 edges over, and the route was clean after 20 iterations.
- A repair on placement estimates alone left -22.9 ps of setup at u_axi.read_data and -6.8 ps of hold at the new flops on the global routes. A second round on the global routes followed.
- With at most four new flops to a chain, some flops joined a chain and a clock leaf up to 70 um away. clknet_leaf_61_clk then had 86.7 ps of slew, and a 1.0 lane path lost 24 ps (gen_lane[1].u_lane.new_values[7], +11.5 ps in the flow's own final timing). Clock leaves are now taken from the nearest ungated flop, and the chains take the flops in runs of eight.
- The first hop into each run is a 1.0 net, which the repair may not buffer, so two new SI pins missed hold by up to 9.6 ps. Each run now enters behind a buffer of the patch.
- While every net on an added cell could take buffers, hold repair also buffered 1.0 paths (u_io.llr_ready, u_rev.plane_shift). Now only nets that added cells drive take buffers.
- The first frozen table excepted ``eco_*``, which the check refused, since added cells are no change to a 1.0 cell. The table now lists the removed cells and the new clock sinks.
- A sub-make of the own checks with FLOW_BUILD at the ECO's folder rebuilt the patch from the reference netlist (0 cells) and started the layout stage before it was stopped. The checks now take the ECO's files through their own variables, and the ECO's rules stay out of the hand-off sub-make.
- The ceiling on cells added was first set at 915 (the patch, one hold buffer for each input of a new flop, 5% of the gates), before the first whole layout. A trial with the flow's hold margin on every new endpoint then needed 932 cells, since the altered registers' inputs need hold buffers as well, so the rule became one buffer for each of the 102 endpoints (952) before this run.

Release run
-----------

``make signoff`` from a clean checkout of 429a9a1 with an empty build folder took 61 min 27 s.
It rebuilt 1.0 to GDS, applied the ECO and wrote the views of both releases, then gave SIGNOFF PASS on ``signoff/sdfec.toml`` (29 checks passed) and on ``signoff/sdfec_eco.toml`` (30 checks passed, with the run record 21 of 21 and the goals 13 of 13).
``make checks`` and ``make eco-checks`` passed on the two layouts, and ``make equiv-eco`` proved the reference of 1.1 in 14 s.
The committed views and the frozen table equal the rebuilt ones, so the checkout stayed clean.
``signoff run signoff/sdfec_eco.toml --release -j 6`` then gave SIGNOFF PASS on that build in 35 min 20 s, with nothing open.

.. code-block:: text

   SIGNOFF PASS sdfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  frozen       7 of 7 items passed, 456 s
           note: placement: frozen.except allows 631 changes
           note: clock_tree: frozen.except allows 32 changes
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS sdfec_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS equiv eco: equivalent in 14 s

The lock check is not applicable in a clean clone, which has no locked limits beside it.

