Runs
====

Each row is one run of the flow at the commit named, with the stage it reached.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the scan flops and clock gates in, on placement parasitics before the clock tree unless the stage says otherwise.
Hold before the clock tree is with ideal clocks and is left to hold repair.
The records of runs that decided something are in this folder.

.. table:: Runs

   === ======= ========= ======== ========= ======== ======== ======= ====== ======= ==============================
   Run Commit  Stage     WNS func TNS func  WNS hold Overflow DRC     Cells  Die um2 Record
   === ======= ========= ======== ========= ======== ======== ======= ====== ======= ==============================
   1   6dec5ee placement -7.3 ps  -7.3 ps   -40.5 ps 0        not run 42,319 21,288  ``01_trial_netlist.rst``
   2   0e19781 placement +28.4 ps 0         -48.9 ps 0        not run 42,528 21,348  ``02_counters_and_lookup.rst``
   3   d30a322 sign-off  +74.0 ps 0         +7.1 ps  0        0       49,792 21,348  ``03_first_routed.rst``
   4   5135d6c sign-off  +86.6 ps 0         +12.3 ps 0        0       48,460 21,348  ``04_grid_and_signoff.rst``
   5   9de8e7c sign-off  +42.5 ps 0         +11.9 ps 0        0       46,748 21,348  ``06_hold_buffers.rst``
   6   429a9a1 ECO       +43.1 ps 0         +12.5 ps 0        0       47,011 21,348  ``11_eco_last_status.rst``
   7   3dea72a placement -41.0 ps -625.7 ps -49.2 ps 0        not run 42,716 21,348  ``13_grade_trial.rst``
   8   3dea72a placement -17.7 ps -98.5 ps  -48.4 ps 0        not run 42,361 21,348  ``13_grade_trial.rst``
   9   3dea72a sign-off  +11.7 ps 0         +4.0 ps  0        not run 47,090 21,348  ``14_grade_layout.rst``
   10  e6911c6 sign-off  +26.8 ps 0         +10.6 ps 0        0       46,245 21,348  ``14_grade_layout.rst``
   11  draft   placement untimed  untimed   untimed  not run  not run 44,194 21,348  ``16_spare_layout.rst``
   12  draft   placement untimed  untimed   untimed  not run  not run 44,202 21,348  ``16_spare_layout.rst``
   13  draft   placement untimed  untimed   untimed  not run  not run 44,405 21,348  ``16_spare_layout.rst``
   14  c8e67c9 sign-off  +24.2 ps 0         +12.2 ps 0        0       48,348 21,348  ``16_spare_layout.rst``
   15  22d3f95 sign-off  +28.6 ps 0         +12.1 ps 0        0       48,388 21,348  ``16_spare_layout.rst``
   16  ea1852d ECO       +25.3 ps 0         +12.1 ps 0        0       48,388 21,348  ``18_freeze_eco.rst``
   17  b78eb7d sign-off  +16.4 ps 0         +8.2 ps  0        0       49,370 21,348  ``19_lp_layout.rst``
   18  6b4b1c9 sign-off  +11.5 ps 0         +7.9 ps  0        0       49,583 21,348  ``19_lp_layout.rst``
   19  de17cc4 sign-off  +11.0 ps 0         +7.3 ps  0        0       50,226 21,348  ``19_lp_layout.rst``
   20  d9d50cd sign-off  +5.6 ps  0         +3.6 ps  0        not run 48,306 21,348  ``23_hold_repair_3_1.rst``
   21  d9d50cd placement -77.4 ps -4,867 ps -29.1 ps 0        not run 44,442 17,919  ``24_outline_trials_3_1.rst``
   22  d9d50cd placement -20.8 ps -68.5 ps  -50.3 ps 0        not run n/a    17,860  ``24_outline_trials_3_1.rst``
   23  b87cb96 sign-off  +26.1 ps 0         +5.4 ps  0        0       47,565 17,860  ``25_compact_layout.rst``
   24  e849564 sign-off  +19.3 ps 0         +7.6 ps  0        0       47,395 17,860  ``27_mend_layout.rst``
   25  50d3a0c sign-off  +22.4 ps 0         -0.2 ps  0        0       48,454 21,348  ``29_mend_3_3.rst``
   26  50d3a0c sign-off  +61.4 ps 0         +10.7 ps 0        0       47,552 21,348  ``28_mend_1_2.rst``
   27  0ad64e3 sign-off  +32.6 ps 0         +7.0 ps  0        0       48,455 21,348  ``29_mend_3_3.rst``
   === ======= ========= ======== ========= ======== ======== ======= ====== ======= ==============================

Cells are placed standard cells without taps, fill or macros.
Runs 3 to 6 are timed by the sign-off at SS for setup and at FF for hold, with extracted parasitics, and their DRC count is the sign-off's.
Run 6 is release 1.1, the ECO of ``make eco`` on the routed database of run 5's design, signed off by ``signoff run signoff/sdfec_eco.toml --record``.
Runs 7 to 10 are the 1.2 GHz grade (release 2.0), timed at clk 0.833 ns with ``grade/constraints/sdfec_func.sdc``.
Runs 7 and 8 are the trial of the 1.1 RTL with an empty grade patch in the grade's flow folder of 3dea72a, run 7 with the 1.0 synthesis script and run 8 with ``tools/grade/synth.tcl``.
Run 9 was timed by a partial sign-off run, which failed the electrical check on seven pins, and run 10 is release 2.0, signed off by ``signoff run signoff/sdfec_1200.toml --record``.
Runs 11 to 15 are release 2.1, the grade with spare cells, timed as the grade.
Runs 11 to 13 are placements of drafts of the spare step before commit c8e67c9, judged by the distance from each register to the nearest cluster, not timed and not routed.
Run 14 failed the sign-off's electrical check on one net of the scan enable tree, and run 15 is release 2.1, signed off by ``signoff run signoff/sdfec_1200_spare.toml --record``; placed cells include the 1,632 spare cells.
Run 16 is release 2.2, the metal-only ECO of ``make freeze`` on the routed database of run 15, with the same cells in the same places, signed off by ``signoff run signoff/sdfec_1200_eco.toml --record`` (SIGNOFF OPEN on the frozen M1 item only, which ``signoff/pending`` lists); its drafts are in ``18_freeze_eco.rst``.
The figures of the last whole sign-off of each configuration are in ``signoff.csv``, written by ``signoff run --record``, under the names sdfec (1.0), sdfec_eco (1.1), sdfec_1200 (2.0), sdfec_1200_spare (2.1), sdfec_1200_eco (2.2), sdfec_1200_lp (3.0), sdfec_1200_compact (3.1), sdfec_1200_mend (3.2), sdfec_mend (1.2) and sdfec_1200_lp_mend (3.3).
Runs 20 to 23 are release 3.1 and its trials, laid out by ``make compact`` with the hold of the macro inputs repaired on the routed extraction.
Run 20 is 3.0's outline and design with that repair, timed by a partial sign-off (slack, clocks, electrical, power and ir) with 3.0's configuration, and its hold figure is that at FF.
Runs 21 and 22 are the two outline trials, 5:1 and 4.55:1, taken through global route and judged at placement and global route, and run 22's placed database was built over by run 23 in the same folder, so its cell count was not kept.
Run 23 is release 3.1, signed off by ``signoff run signoff/sdfec_1200_compact.toml --record``, and its hold figure is that at FF.
Run 24 is release 3.2, release 3.1's flow and outline on the RTL with the framing and status mends, laid out by ``make mend`` and signed off by ``signoff run signoff/sdfec_1200_mend.toml --record``, and its hold figure is that at FF.
Run 26 is release 1.2, 1.0's flow and outline on 1.1's RTL with the framing and status mends, laid out by ``make mend12`` and signed off by ``signoff run signoff/sdfec_mend.toml --record``.
Runs 25 and 27 are release 3.3, 3.0's flow and outline on 3.0's RTL with the same mends, laid out by ``make mend33``.
Run 25 failed the sign-off's hold at FF by 0.2 ps and was stopped after its ir check, its setup figure is the flow's own on the routed extraction, and its cell count is the flow's.
Run 27 kept run 25's database up to detailed routing and repaired the routed layout in its fill stage, and it was signed off by ``signoff run signoff/sdfec_1200_lp_mend.toml --record``; its hold figure is that at FF.
Runs 17 to 19 are release 3.0, laid out by ``make lp`` and signed off by ``signoff run signoff/sdfec_1200_lp.toml``, run 19 with ``--record``; their hold figure is the worst over the three corners, which was at SS, and the trials between them, which were not signed off, are described in ``19_lp_layout.rst``.

The other records are not runs of the flow.
``05_mutant_draws.rst`` records the mutant draws with seeds 1 to 3, ``07_timing_paths.rst`` the worst paths of run 5, ``08_handoff_views.rst`` the hand-off views and the two abutted copies, ``09_drc_draws.rst`` the DRC deck over further windows of run 5, ``12_drc_windows_1_1.rst`` the DRC deck over the windows of run 6, ``15_drc_windows_2_0.rst`` the DRC deck over the windows of run 10, ``17_drc_windows_2_1.rst`` the DRC deck over the windows of run 15, ``20_drc_windows_3_0.rst`` the DRC deck over the windows of run 19, ``21_hold_and_stop_path.rst`` the causes of run 19's hold buffers at the posterior macros and of its stop path against run 15, ``22_shift_views_3_0.rst`` the shift-mode timing models written from the database of run 19, and ``26_drc_windows_3_1.rst`` the DRC deck over the windows of run 23.
Run 5 was timed, checked and recorded by ``signoff run signoff/sdfec.toml -D flow=build/flow3 -j 6 --record`` on a build of the committed flow, which gave SIGNOFF PASS with 29 checks passed.
``img/freeze_changed_nets.png`` shows the nets that run 16 routed anew, with the macros and the spare cells that it used, written by ``eco/freeze/picture.tcl`` (``make freeze-picture``).
``img/routed_mend12.png`` is the routed layout of run 26, ``img/routed_mend33.png`` that of run 27, ``img/routed_mend.png`` that of run 24, ``img/routed_compact.png`` that of run 23 and ``img/congestion_compact.png`` its congestion map at global route, ``img/routed_hold_3_1.png`` and ``img/congestion_hold_3_1.png`` those of run 20, and ``img/placed_5to1_3_1.png``, ``img/placed_455_3_1.png``, ``img/congestion_5to1_3_1.png`` and ``img/congestion_455_3_1.png`` the placed layouts and congestion maps of runs 21 and 22, all written by ``flow/picture.tcl`` and ``flow/congestion_map.py`` in the flow's reports.
``img/routed_lp.png`` is the routed layout of run 19, written by ``flow/picture.tcl`` in ``make lp``. ``img/routed_spare.png`` is the routed layout of run 15 and ``img/spare_clusters.png`` its spare clusters alone, written by ``spare/picture.tcl`` (``make spare-picture``). ``img/routed_grade.png`` is the routed layout of run 10, and ``img/routed_eco.png`` the routed layout of run 6 from ``flow/picture.tcl``, and ``img/eco_patch.png`` shows its patch cells alone, written by ``eco/picture.tcl`` (``PICTURE_DEF=build/eco/final/sdfec.def``, ``PICTURE_PNG``, ``PICTURE_RESOLUTION=0.25``, with OpenROAD offscreen).
The other pictures in ``img/`` are written by ``flow/picture.tcl`` (``make final`` writes ``reports/routed.png``), and ``doc/layout.png`` is the placed layout of run 5 from the same script at 0.25 um a pixel, halved.
