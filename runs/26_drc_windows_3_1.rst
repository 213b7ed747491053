DRC deck over the windows of release 3.1
========================================

The draws of this record ran on the GDS of ``build/compact`` from ``make compact`` at the layout of run 23 (commit b87cb96), whose DEF has the sha256 prefix 8a474cc67220 and whose GDS has the prefix 1d2c99b5d179, the digest in ``views/3.1/sdfec_digests.txt``.
Each took ``signoff run signoff/sdfec_1200_compact.toml --only drc --seed N -j 2 --out build/drc-compact/sN``, the default draw without ``--seed`` and with ``--out build/drc-compact/default``.
``scripts/drc_windows.py --die 285.12 62.64 --grid 29 7`` named the windows of each draw from its clipped window files, as in ``20_drc_windows_3_0.rst``, and the script is unchanged.
Both files were hashed before and after every draw and did not change, and every draw's report names the same two digests.
Draws started earlier on the two layouts that ``make compact`` wrote in ``build/compact`` before run 23 (DEF prefixes f4341b5480c4 and 7bb2986f6d53) were dropped when it replaced them, and none of their figures is used here.

Window grid
-----------

The die has 29 x 7 windows, 203 in all, where 3.0 had 33 x 7.
Every draw's report notes that the deck ran on 41 of the die's 203 windows, which is a fifth of 203 rounded up, and 29 and 7 are the die's width and height over 10 um, rounded up.
The clipped files of the default draw fit a grid that divides the die evenly into windows of 9.83 x 8.95 um.
For example, the small shapes of its ``window0.gds`` run from x = 157.2 to 167.3 um, which is column 16 of that grid (157.3 to 167.1 um) and would straddle two columns of a 10 um grid.

Spine
-----

The spine has 53 instances in the DEF of run 23.
These are the ten macros, the 19 memory clock gates (``u_read_gate``, ``u_write_gate`` and ``u_gate`` of the memory wrappers), their buffers ``macro_gate_buffer1`` to ``macro_gate_buffer19`` and the five branch buffers ``macro_gate_branch5952`` to ``macro_gate_branch5960``.
Their outlines, taken from the placed origins and the LEF sizes of the cells, reach 95 windows.
The gates and their buffers stand in windows 124, 125, 126, 127, 129, 131, 133, 134, 135, 136, 167, 177 and 178, and the branch buffers in windows 7, 14, 81, 119 and 194.
The other spine windows hold parts of macros alone.

Choice of seeds
---------------

The windows of a draw follow the layout as well as the seed, so seeds 2 to 44 were started once each on run 23 and stopped as soon as their window files were written, about 2.5 minutes each.
Seed 45 was stopped before its files were written and is not counted.
The seeds were chosen from those by a greedy cover, first by the most new spine windows and then by the most new windows.
Every full draw named the same 41 windows as its stopped start.
The 43 stopped draws and the default draw reach 181 windows together, and 87 of the 95 spine windows.
The cover of those 87 takes 15 seeds beyond the default draw, and no full draw was started after 21:00 UTC, so the last three (seeds 8, 4 and 27) were not run.

.. table:: Draws on the GDS of run 23

   =========== ===================== ======= === ============== ============= ================= ================== =======
   Draw        Command               Windows New Checked in all Spine checked Judged violations Stock-rule markers Seconds
   =========== ===================== ======= === ============== ============= ================= ================== =======
   1 (default) sign-off of run 23    41      41  41             15            0                 29,214             1465
   2           --seed 22             41      30  71             34            0                 31,576             1390
   3           --seed 20             41      23  94             48            0                 29,867             1484
   4           --seed 24             41      17  111            58            0                 29,770             1294
   5           --seed 34             41      16  127            65            0                 30,817             1350
   6           --seed 15             41      13  140            71            0                 28,503             1346
   7           --seed 41             41      7   147            75            0                 30,269             1317
   8           --seed 38             41      3   150            78            0                 28,940             1334
   9           --seed 28             41      8   158            80            0                 29,857             1355
   10          --seed 19             41      6   164            81            0                 30,204             1500
   11          --seed 36             41      4   168            82            0                 30,000             1756
   12          --seed 12             41      3   171            83            0                 29,707             1712
   13          --seed 5              41      2   173            84            0                 29,584             1519
   =========== ===================== ======= === ============== ============= ================= ================== =======

The seconds are those of the drc check in each report, with two to three draws running beside other work on the machine.
The default draw found the same 29,214 stock-rule markers as the drc check of run 23's sign-off in ``build/signoff/sdfec_1200_compact``, whose window files were not located.

Results
-------

Every draw passed, with no marker in a judged rule, its stock-rule markers in the 12 or 13 rules that stock blocks break too, no wire, via or pin of the database missing from the GDS and no cell differing between them.
The 13 draws checked 173 distinct windows of the 203 (85.2%), against 146 of 231 (63.2%) for 3.0.
They checked every window that holds a memory clock gate, a gate's buffer or a branch buffer, and 84 of the 95 spine windows.

The other 11 spine windows hold parts of macros alone and have not been checked by the deck.
Windows 34, 35, 63, 64, 92, 93, 121 and 122 lie under the check memory (``u_check.u_macro``), windows 65 and 94 under its east edge and the west edge of posterior 0's macro, and window 132 under posterior 4's macro.
Eight of them (34, 35, 63, 65, 92, 93, 94 and 122) were drawn by none of seeds 2 to 44 or the default draw.
Window 64 was drawn only by seed 4, window 121 only by seeds 8 and 35, and window 132 only by seed 27, all as stopped draws.

These 30 windows have not been checked by the deck: 0, 25, 26, 27, 28, 34, 35, 56, 57, 63, 64, 65, 86, 92, 93, 94, 115, 116, 121, 122, 132, 144, 145, 146, 172, 173, 174, 175, 201 and 202 (window = row x 29 + column, from the south-west corner).
Of the 145 spare clusters, 139 stand in windows that the draws checked, by the window of the mean place of each cluster's cells, from ``views/3.1/sdfec_spares.csv``, whose places match the DEF of run 23.
The other 6 stand in unchecked windows, 4 lane clusters (lane49, lane50, lane51 and lane55, in window 25) and 2 grid clusters (grid052 in window 115 and grid058 in window 174).
The full coverage of the die stays open, as for the other releases, and the memories are black boxes in the GDS.
