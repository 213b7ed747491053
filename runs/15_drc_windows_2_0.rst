DRC deck over the windows of release 2.0
========================================

The draws of this record ran on the GDS of ``build/grade`` from ``make grade`` at the layout of run 10, whose DEF is byte-equal to that of the release build of e0971b1.
Each took ``signoff run signoff/sdfec_1200.toml --only drc --seed N -j 2 --out build/drc-grade/sN``, and ``scripts/drc_windows.py`` named the windows of each from its clipped window files, as in ``12_drc_windows_1_1.rst``.
The seeds were picked as for 1.1.
Seeds 4 to 43 were started with ``-j 1`` and stopped once their 47 window files stood, and from those lists the six seeds that add the most unchecked windows in turn were run in full beside seeds 2 and 3.

.. table:: Draws on the GDS of run 10

   =========== ===================== ======= === ============== ================= ================== =======
   Draw        Command               Windows New Checked in all Judged violations Stock-rule markers Seconds
   =========== ===================== ======= === ============== ================= ================== =======
   1 (default) sign-off of run 10    47      47  47             0                 32,641             1301
   2           --seed 2              47      30  77             0                 33,479             1759
   3           --seed 3              47      21  98             0                 33,895             1927
   4           --seed 34             47      25  123            0                 32,311             1864
   5           --seed 36             47      16  139            0                 31,331             1825
   6           --seed 32             47      11  150            0                 34,238             1818
   7           --seed 12             47      8   158            0                 31,485             1858
   8           --seed 4              47      7   165            0                 33,258             1778
   9           --seed 31             47      5   170            0                 31,690             1830
   =========== ===================== ======= === ============== ================= ================== =======

Every draw passed, with no marker in a judged rule and its stock-rule markers in the 12 or 13 rules that stock blocks break too.
The nine draws checked 170 distinct windows of the 231, and 61 have not been checked by the deck: 0, 1, 29, 31, 32, 33, 34, 40, 62, 63, 64, 67, 73, 74, 75, 76, 87, 89, 96, 97, 99, 100, 106, 107, 108, 110, 122, 123, 130, 131, 132, 133, 134, 139, 140, 141, 142, 152, 161, 162, 163, 164, 165, 166, 167, 171, 172, 173, 174, 193, 194, 195, 196, 197, 198, 199, 226, 227, 228, 229 and 230 (window = row x 33 + column, from the south-west corner).
The 40 stopped draws and the default draw with seeds 2 and 3 hold 199 windows together, so 32 of the 61 were drawn by none of them, the wing ends with fill and taps alone and the windows under the memories among them, and the other 29 each need one more full draw of about an hour of two cores.
The full coverage of the die stays open, as for 1.0 and 1.1, and the memories are black boxes in the GDS, so their insides are not checked at all.
