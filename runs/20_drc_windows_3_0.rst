DRC deck over the windows of release 3.0
========================================

The draws of this record ran on the GDS of ``build/lp`` from ``make lp`` at the layout of run 19 (commit de17cc4).
Each took ``signoff run signoff/sdfec_1200_lp.toml --only drc --seed N -j 2 --out build/drc-lp/sN``, and ``scripts/drc_windows.py`` named the windows of each from its clipped window files, as in ``15_drc_windows_2_0.rst``.
The windows of a draw follow the layout as well as the seed, so seeds 2 to 27, 34 and 36 were started once each and stopped as soon as their window files were written, and the seeds were chosen from those by a greedy cover: first every window that holds a memory clock gate, then the most new windows.
The 19 gates and their buffers stand in windows 142, 144, 145, 147, 149, 151, 152, 154, 189 and 203, and the three branch buffers of the gates in windows 14, 90 and 103; seed 15 was added for window 90.

.. table:: Draws on the GDS of run 19

   =========== ===================== ======= === ============== ================= ================== =======
   Draw        Command               Windows New Checked in all Judged violations Stock-rule markers Seconds
   =========== ===================== ======= === ============== ================= ================== =======
   1 (default) sign-off of run 19    47      47  47             0                 32,752             737
   2           --seed 22             47      31  78             0                 35,847             827
   3           --seed 7              47      26  104            0                 34,222             882
   4           --seed 25             47      21  125            0                 32,915             850
   5           --seed 8              47      14  139            0                 33,914             885
   6           --seed 15             47      7   146            0                 32,110             1054
   =========== ===================== ======= === ============== ================= ================== =======

Every draw passed, with no marker in a judged rule, its stock-rule markers in the 13 rules that stock blocks break too, no wire, via or pin of the database missing from the GDS and no cell differing between them.
The six draws checked 146 distinct windows of the 231, against 137 for 2.1, and every window that holds a memory clock gate, its buffer or a branch buffer.
These 85 have not been checked by the deck: 0, 1, 2, 10, 27, 29, 30, 31, 33, 34, 35, 38, 39, 45, 62, 63, 64, 65, 66, 67, 68, 69, 72, 73, 74, 75, 80, 81, 87, 89, 95, 96, 97, 98, 99, 100, 101, 105, 106, 107, 110, 111, 113, 115, 117, 119, 122, 123, 127, 129, 130, 131, 132, 133, 134, 139, 140, 141, 143, 150, 155, 156, 159, 161, 162, 163, 164, 165, 166, 167, 170, 171, 172, 173, 178, 192, 194, 195, 196, 197, 199, 227, 228, 229 and 230 (window = row x 33 + column, from the south-west corner).
Of the 146 spare clusters, 119 stand in windows that the draws checked (by the window of each cluster's centre, from ``views/3.0/sdfec_spares.csv``), and 27 in unchecked ones: 14 lane clusters, 10 grid clusters and 3 channel clusters.
The full coverage of the die stays open, as for the other releases, and the memories are black boxes in the GDS.
