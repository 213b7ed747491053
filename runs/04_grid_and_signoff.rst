Power grid over the spine and the first SIGNOFF PASS
====================================================

Run 3 failed the static IR drop alone, at 2.70% on VDD and 2.35% on VSS over gen_post[5].
The solver's resistances multiplied by its segment currents split the 18.9 mV of VDD drop as follows: 3.4 mV in the M7 straps, 7.8 mV in the M6 straps, 3.1 mV in the vias, 2.1 mV in the M5 straps over the macro and 2.5 mV in the macro's own M4 pins.
With M7 at a 10.8 um pitch, no M7 strap ran over an 8.36 um wide posterior macro, so each macro's 12 mA came in sideways through the 0.288 um M6 straps.

Commit 5135d6c sets the M7 pitch to 5.4 um, so a pair of straps runs over every posterior macro, and the macro grid's M5 pitch to 1.35 um, which shortens the current's path along the M4 pins.
M7 carries 3% of the signal wire, while M6, at 26%, was left as it was.
The feed points stay at the crossings of the top's assumed M8 straps (20 um for each net) with the block's M7 straps, and ``flow/power_sources.py`` derives them from the DEF (177 on VDD and 236 on VSS, against 90 and 120).

.. table:: Drop before and after

   ====== ===================== =====================
   Rail   Run 3 (d30a322)       Run 4 (5135d6c)
   ====== ===================== =====================
   VDD    2.70% (18.9 mV)       1.36% (9.5 mV)
   VSS    2.35% (16.5 mV)       1.08% (7.6 mV)
   ====== ===================== =====================

The whole sign-off ran on the build of 5135d6c (``signoff run signoff/sdfec.toml -D flow=build/ir --record``) and gave SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 477 s
   PASS  drc          3 of 3 items passed, 1648 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 1716 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sdfec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slack by mode and corner (sign-off, extracted parasitics, 5% OCV)

   ===== ========= ======== ========= ======== ========= ========
   Mode  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
   ===== ========= ======== ========= ======== ========= ========
   func  +86.6 ps  +27.9 ps +210.5 ps +21.2 ps +278.6 ps +12.3 ps
   shift +445.4 ps +27.9 ps +465.3 ps +21.2 ps +471.5 ps +12.3 ps
   ===== ========= ======== ========= ======== ========= ========

clk reaches its registers at a mean of 215.8 ps at SS, 158.6 ps at TT and 126.8 ps at FF (axi_clk 218.8, 163.6 and 131.8 ps), with 32 ps of skew, 27 ps of clock slew at TT and 22 ps of port skew.
The own checks pass on the same build: scan shift through the 16 chains, control outputs known after reset, 46.4% starting utilization, the chain registers within 10 ps of each other at every corner, and 4.9% SLVT.
The design has 48,460 placed cells at 54.0% utilization, and draws 110.9 mW in the workload run, 84.9 mW of it in the macros.

The DRC deck ran on a sample of 47 windows, and the macros' timing and power rest on typical-only views, so those figures are estimates.
This run was made on a build of the committed flow. ``make signoff`` from a clean checkout of 182c15d then rebuilt the design to GDS and gave SIGNOFF PASS with 29 checks passed, record among them, and its own checks passed.
