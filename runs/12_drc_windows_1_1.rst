DRC deck over the windows of release 1.1
========================================

The sign-off's drc check runs the flow's deck on 47 of the 231 windows of the die in each run, and ``--seed`` draws others.
The draws of this record ran on the GDS of ``build/eco`` from ``make eco`` at commit 429a9a1, whose DEF is byte-equal to that of the release build; the two GDS files differ only in their time stamps, and a draw picks the same windows on both (the default draw of 1.0 was the same on two builds of e718e97).
Each window was identified from the clipped GDS that the check writes for it (``drc/windowN.gds``) by ``scripts/drc_windows.py``: the grid square of 33 columns by 7 rows at the middle of the file's vias, with the outer twentieth of them on each side left out.
On the five draws of 1.0 (``09_drc_draws.rst``) it finds the same 130 windows as before.

How the draws were chosen
-------------------------

A draw does not take the windows evenly.
Over the default draw and seeds 2 to 61, a window with 250 or more cells was taken 15 to 25 times on average, and one with fewer than 50 cells (fill and taps only, or under a memory) 1.6 times, and 24 of those 59 were never taken.
So covering the die takes many draws, and each full draw costs about 70 core minutes.

The check writes all 47 window files within a few seconds, about two minutes into a run and before the deck starts.
Seeds 2 to 61 were therefore started with ``--only drc -j 1`` and stopped once their 47 window files stood, which gives each seed's windows without running the deck.
From those lists the draws to run in full were picked one at a time, each the seed that adds the most windows not yet checked, and each ran as ``signoff run signoff/sdfec_eco.toml --only drc --seed N -j 2 --out build/drc-eco/sN``.
For seeds 29 and 34 the full run's windows equal those of the stopped run.

Draws
-----

.. table:: Draws on the GDS of run 6

   =========== ======================= ======= === ============== ================= ================== =======
   Draw        Command                 Windows New Checked in all Judged violations Stock-rule markers Seconds
   =========== ======================= ======= === ============== ================= ================== =======
   1 (default) whole sign-off of run 6 47      47  47             0                 32,396             1647
   2           --seed 29               47      37  84             0                 32,384             2329
   3           --seed 34               47      28  112            0                 32,098             2324
   4           --seed 42               47      19  131            0                 32,189             2232
   5           --seed 35               47      13  144            0                 33,677             2217
   6           --seed 4                47      9   153            0                 33,975             2207
   7           --seed 12               47      9   162            0                 31,575             2222
   8           --seed 48               47      7   169            0                 33,161             1746
   9           --seed 13               47      6   175            0                 32,510             1842
   10          --seed 46               47      5   180            0                 33,149             1758
   11          --seed 57               47      4   184            0                 33,967             1773
   12          --seed 36               47      3   187            0                 31,159             1919
   13          --seed 41               47      3   190            0                 34,490             1795
   14          --seed 5                47      2   192            0                 34,595             1870
   15          --seed 7                47      2   194            0                 33,114             1911
   16          --seed 31               47      2   196            0                 31,707             1924
   17          --seed 49               47      2   198            0                 33,677             1959
   =========== ======================= ======= === ============== ================= ================== =======

Every draw passed, with no marker in a judged rule and its stock-rule markers in the 13 rules that stock blocks break too.
The 17 draws checked 198 distinct windows of the 231, and 33 have not been checked by the deck: 0, 1, 29, 32, 33, 34, 63, 64, 67, 73, 97, 99, 101, 106, 107, 131, 132, 133, 140, 161, 162, 163, 165, 166, 167, 172, 173, 196, 198, 199, 226, 228 and 230 (window = row x 33 + column, from the south-west corner).
24 of them were drawn by none of the 61 draws whose windows are known: windows at the ends of the wings that hold fill and taps alone, and windows under the memories (73, 106, 140, 172, 173).
The other 9 are each drawn by one of seeds 6, 9, 11, 19, 22, 26, 28, 50 and 51, which were not run in full because each would check one new window for about 70 core minutes.
Covering the 24 would take further stopped runs first, at roughly one new window in 20 to 60 seeds as the rare windows go, and so the full coverage of the die is still open.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2329 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
           note: 32384 markers lie in 13 rules that stock blocks break too, and are not judged

The memory macros are black boxes in the GDS, so their insides are not checked at all.
