DRC of release 1.3 at three seeds
=================================

The sign-off command's drc check runs the deck on a sample of the die's
windows, drawn by the seed (review R28). Run drc-r13 ran the check alone on
each variant's final layout of runs release-a4 and release-b3 (commit
cd1f734), at seeds 1, 2 and 3, as ``signoff run signoff/pingtung_ddc.toml
-D variant=V --only drc --seed N -j 4`` with an output folder for each, and
``scripts/drc_windows.py`` added up the windows that the draws handed to the
deck.

.. list-table::
   :header-rows: 1

   * - Variant
     - Seed
     - Verdict
     - Markers judged
     - Markers of stock rules, not judged
   * - a
     - 1
     - PASS
     - 0
     - 48,327
   * - a
     - 2
     - PASS
     - 0
     - 49,535
   * - a
     - 3
     - PASS
     - 0
     - 47,761
   * - b
     - 1
     - PASS
     - 0
     - 30,293
   * - b
     - 2
     - PASS
     - 0
     - 30,514
   * - b
     - 3
     - PASS
     - 0
     - 30,142

.. code-block:: text

   variant a
   drc_windows: 174 distinct windows in 3 runs
   drc_windows: coefficient macro pin face touched in 2 of 3 runs
   variant b
   drc_windows: 105 distinct windows in 3 runs
   drc_windows: high macro pin face touched in 3 of 3 runs
   drc_windows: low macro pin face touched in 1 of 3 runs

Variant a's layout and GDS are release 1.2's, and its draws and marker
counts equal those of run drc-r12. Variant b's layout changed with its
spares: together the three seeds drew 105 of its 238 windows (106 in
release 1.2), and each coefficient pin face was in a window at one seed at
least. The whole sign-off runs at their default draw passed with 0 markers
judged as well.

Not checked: 231 of variant a's 405 windows and 133 of variant b's 238
were drawn by none of the three seeds, and the macros are empty cells in the
GDS. The pin-face boxes were 1.4 to 1.5 um wide strips along each macro's
pin edge, over its full height.
