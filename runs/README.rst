Runs
====

Each row is one run of the flow at the commit named, with the stage it reached.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the scan flops and clock gates in, on placement parasitics before the clock tree unless the stage says otherwise.
Hold before the clock tree is with ideal clocks and is left to hold repair.
The records of runs that decided something are in this folder.

.. table:: Runs

   ==== ======== ============ ========= ======== ======== ========= ======== ===== ============ ===========================
   Run  Commit   Stage        WNS func  TNS func WNS hold Overflow  DRC      Cells Area um2     Record
   ==== ======== ============ ========= ======== ======== ========= ======== ===== ============ ===========================
   1    6dec5ee  placement    -7.3 ps   -7.3 ps  -40.5 ps 0         not run  42319 10423        ``01_trial_netlist.rst``
   2    0e19781  placement    +28.4 ps  0        -48.9 ps 0         not run  42528 10436        ``02_counters_and_lookup.rst``
   ==== ======== ============ ========= ======== ======== ========= ======== ===== ============ ===========================

Cells are placed standard cells without taps or macros. Area is cells, taps and macros.
