DRC deck over further windows
=============================

The sign-off's drc check runs the kit's deck on 47 of the 231 windows of the die in each run, and ``--seed`` draws others.
The GDS of run 5 (commit 9de8e7c, the same GDS as the release build) was checked with the default draw in the whole sign-off run and with four further draws, each by ``signoff run signoff/sdfec.toml -D flow=build/flow3 --only drc --seed N -j 3``.
Every draw passed, with no marker in a judged rule and its stock-rule markers in the 13 rules that stock blocks break too.

.. table:: Draws on the GDS of run 5

   =========== ======================= ======= === ============== ================= ==================
   Draw        Command                 Windows New Checked in all Judged violations Stock-rule markers
   =========== ======================= ======= === ============== ================= ==================
   1 (default) whole sign-off of run 5 47      47  47             0                 31,805
   2           --only drc --seed 2     47      30  77             0                 33,038
   3           --only drc --seed 3     47      21  98             0                 33,741
   4           --only drc --seed 4     47      21  119            0                 32,538
   5           --only drc --seed 5     47      11  130            0                 33,955
   =========== ======================= ======= === ============== ================= ==================

The report names no window.
Each window was identified from the clipped GDS that the check writes for it (``drc/windowN.gds``), by the extent of its shapes no larger than 15 um, on a grid of 33 columns by 7 rows over the die.
The five draws checked 130 distinct windows of the 231, between 15 and 23 of the 33 in each row, and 101 windows have not been checked by the deck.
The memory macros are black boxes in the GDS, so their insides are not checked at all.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1439 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
           note: 32538 markers lie in 13 rules that stock blocks break too, and are not judged
