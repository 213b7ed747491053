DRC deck over the windows of release 2.1
========================================

The draws of this record ran on the GDS of ``build/spare`` from ``make spare`` at the layout of run 15 (commit 22d3f95).
Each took ``signoff run signoff/sdfec_1200_spare.toml --only drc --seed N -j 2 --out build/drc-spare/sN``, and ``scripts/drc_windows.py`` named the windows of each from its clipped window files, as in ``15_drc_windows_2_0.rst``.
The seeds are the first four that the greedy cover chose for 2.0, since the layouts of 2.0 and 2.1 share their floorplan and most of their cell density.

.. table:: Draws on the GDS of run 15

   =========== ===================== ======= === ============== ================= ================== =======
   Draw        Command               Windows New Checked in all Judged violations Stock-rule markers Seconds
   =========== ===================== ======= === ============== ================= ================== =======
   1 (default) sign-off of run 15    47      47  47             0                 33,086             1121
   2           --seed 2              47      30  77             0                 34,942             1996
   3           --seed 3              47      20  97             0                 34,718             2132
   4           --seed 34             47      24  121            0                 33,809             2056
   5           --seed 36             47      16  137            0                 32,094             2060
   =========== ===================== ======= === ============== ================= ================== =======

Every draw passed, with no marker in a judged rule and its stock-rule markers in the 12 or 13 rules that stock blocks break too.
The five draws checked 137 distinct windows of the 231, and 94 have not been checked by the deck: 0, 1, 11, 20, 26, 28, 29, 30, 31, 32, 33, 34, 35, 36, 40, 41, 56, 60, 61, 62, 63, 64, 65, 67, 73, 74, 75, 76, 82, 84, 87, 89, 90, 93, 95, 96, 97, 98, 99, 100, 101, 102, 106, 107, 108, 110, 111, 112, 119, 121, 122, 123, 124, 128, 130, 131, 132, 133, 134, 139, 140, 141, 142, 144, 152, 153, 154, 155, 156, 161, 162, 163, 164, 165, 166, 167, 168, 172, 173, 174, 193, 194, 195, 196, 197, 198, 199, 201, 205, 226, 227, 228, 229 and 230 (window = row x 33 + column, from the south-west corner).
Of the 136 spare clusters, 100 stand in windows that the draws checked (by the window of each cluster's centre, from ``views/2.1/sdfec_spares.csv``), and 36 in unchecked ones: 21 lane clusters, 11 grid clusters and 4 channel clusters.
The full coverage of the die stays open, as for the other releases, and the memories are black boxes in the GDS.
