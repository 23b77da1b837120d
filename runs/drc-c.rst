DRC of derivative C at three seeds
==================================

The sign-off command's drc check runs the deck on a sample of the die's
windows, drawn by the seed. Run drc-c ran the check alone on derivative C's
final layout of run c-6 (commit 2ce3bb8's flow, rebuilt by run release-c1)
at seeds 1, 2 and 3, as ``signoff run signoff/pingtung_ddc-c.toml --only drc
--seed N -j 3`` with an output folder for each, side by side, and
``scripts/drc_windows.py`` added up the windows that the draws handed to the
deck.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Markers judged
     - Markers of stock rules, not judged
   * - 1
     - PASS
     - 0
     - 30,676
   * - 2
     - PASS
     - 0
     - 30,519
   * - 3
     - PASS
     - 0
     - 30,111

.. code-block:: text

   drc_windows: grid of 34 by 7 windows, 9.847 by 9.566 um
   drc_windows: 104 distinct windows in 3 runs

The counts of markers in the stock blocks' rules are close to variant b's
(30,142 to 30,514 in run drc-r13), as the die and macros are the same. The
whole sign-off run c-6 passed the check at its default draw too.

Not checked: 134 of the 238 windows were drawn by none of the three seeds,
and the macros are empty cells in the GDS.
