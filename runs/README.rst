Runs
====

Each row is one run of the flow at the commit named, with the stage it reached.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the scan flops and clock gates in, on placement parasitics before the clock tree unless the stage says otherwise.
Hold before the clock tree is with ideal clocks and is left to hold repair.
The records of runs that decided something are in this folder.

.. table:: Runs

   === ======= ========= ======== ======== ======== ======== ======= ====== ======= ==============================
   Run Commit  Stage     WNS func TNS func WNS hold Overflow DRC     Cells  Die um2 Record
   === ======= ========= ======== ======== ======== ======== ======= ====== ======= ==============================
   1   6dec5ee placement -7.3 ps  -7.3 ps  -40.5 ps 0        not run 42,319 21,288  ``01_trial_netlist.rst``
   2   0e19781 placement +28.4 ps 0        -48.9 ps 0        not run 42,528 21,348  ``02_counters_and_lookup.rst``
   3   d30a322 sign-off  +74.0 ps 0        +7.1 ps  0        0       49,792 21,348  ``03_first_routed.rst``
   4   5135d6c sign-off  +86.6 ps 0        +12.3 ps 0        0       48,460 21,348  ``04_grid_and_signoff.rst``
   === ======= ========= ======== ======== ======== ======== ======= ====== ======= ==============================

Cells are placed standard cells without taps, fill or macros.
Runs 3 and 4 are timed by the sign-off at SS for setup and at FF for hold, with extracted parasitics, and their DRC count is the sign-off's.
The figures of the last whole sign-off are in ``signoff.csv``, written by ``signoff run --record``.
