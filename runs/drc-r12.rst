DRC of release 1.2 at three seeds
=================================

The sign-off command's drc check runs the deck on a sample of the die's
windows, drawn by the seed (review R28). Run drc-r12 ran the check alone on
each variant's final layout of run vt-floor-3 (commit 982184f, the layouts
that runs release-a3 and release-b2 rebuilt), at seeds 1, 2 and 3, as
``signoff run signoff/pingtung_ddc.toml -D variant=V --only drc --seed N``
with an output folder for each. ``scripts/drc_windows.py`` read the clips
that each draw handed to the deck and added the windows up. Variant a had
had only the default draw before.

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
     - 30,220
   * - b
     - 2
     - PASS
     - 0
     - 30,435
   * - b
     - 3
     - PASS
     - 0
     - 29,962

Each draw takes a fifth of the windows: 81 of variant a's 405, 48 of variant
b's 238. Together the three seeds covered:

.. code-block:: text

   variant a
   drc_windows: 174 distinct windows in 3 runs
   drc_windows: coefficient macro pin face touched in 2 of 3 runs
   variant b
   drc_windows: 106 distinct windows in 3 runs
   drc_windows: high macro pin face touched in 3 of 3 runs
   drc_windows: low macro pin face touched in 1 of 3 runs

That is 43% of variant a's windows and 45% of variant b's. Each coefficient
pin face, where release 1.0's trials found their systematic faults, was in a
window at one seed at least. The whole sign-off runs at their default draw
also passed with 0 markers judged. Variant b's draws and stock marker counts
equal those of run drc-b, because Vt swaps change no wire.

Not checked: 231 of variant a's windows and 132 of variant b's were drawn
by none of the three seeds, and the macros themselves are empty cells in the
GDS, so the deck saw their pins only as the LEF's shapes. The pin-face boxes
were 1.2 to 1.5 um wide strips along each macro's pin edge, over its full
height.
