First routed design and whole sign-off
======================================

Commit d30a322 took the design from placement to a routed database and GDS, and the whole sign-off ran on it (``signoff run signoff/sdfec.toml --record``).
The verdict was SIGNOFF FAIL with one failing check, ir.
Every other check passed: bench, gate simulation, coverage, mutants, equivalence, the RTL comparison, structure, crossings, placement, macros, grid, routing, power, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 641 s
   PASS  routing      6 of 6 items passed, 946 s
   FAIL  ir           0 of 2 items passed, 1709 s
           fail drop/VDD: 2.7031 % (at most 2), 18.9 mV at gen_post[5].u_post.u_macro (193.774, 33.36)
           fail drop/VSS: 2.3549 % (at most 2), 16.5 mV at gen_post[5].u_post.u_macro (193.774, 33.36)
   PASS  drc          3 of 3 items passed, 2216 s
   PASS  mutants      2 of 2 items passed, 2288 s
   SIGNOFF FAIL sdfec (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slack by mode and corner (sign-off, extracted parasitics, 5% OCV)

   ===== ========= ======== ========= ======= ========= =======
   Mode  SS setup  SS hold  TT setup  TT hold FF setup  FF hold
   ===== ========= ======== ========= ======= ========= =======
   func  +74.0 ps  +11.6 ps +206.8 ps +9.1 ps +279.7 ps +7.1 ps
   shift +447.0 ps +11.6 ps +464.5 ps +9.1 ps +471.2 ps +7.1 ps
   ===== ========= ======== ========= ======= ========= =======

TNS is 0 in every mode and corner.
The clock tree gives a mean insertion of 217.9 ps at SS, 160.4 ps at TT and 128.5 ps at FF for clk (axi_clk 221.5, 165.3 and 132.6 ps), 29 ps of skew, 26 ps of clock slew at TT and 20 ps of port skew.
Global routing had no overflow, and detailed routing ended with 0 violations and 0 antenna violations.
The design has 49,792 placed cells at 54.4% utilization, with 4.6% SLVT.
Power in the workload run is 110.9 mW, of which the macros take 84.9 mW: the sign-off adds the specification's 3 mW for each two-port and 5 mW for the single-port to the macros' own Liberty power.

Two faults were found on the way and fixed in this commit.
Detailed routing first stopped with every macro pin off the M4 track grid (DRT-0073), because the macros' origins were snapped to the 0.27 um row height alone, and their pins lie on a 48 nm pitch from the origin.
The origins now snap to 2.16 um, a multiple of both.
The first electrical check found 349 ports with no buffer, so the flow buffers every port and keeps those buffers through repair.

The IR drop is worst over the posterior macros, where 3 mW on top of the Liberty power of each macro enters the grid through its M4 pins.
The worst standard cell sees about 2.06%.
The grid over the spine is the next fix.
The macros' timing views are typical only, so the slack figures of paths through them are estimates.
