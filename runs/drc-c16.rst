DRC of derivative C's release 1.6 layout at three seeds
=======================================================

Run drc-c16 ran the sign-off command's drc check on run g4's final layout
(commit 9111943's flow, ``build/c/backend_g4``, final DEF sha256
``7fb9c533...``): seed 1 within run g4's whole sign-off, seeds 2 and 3 alone,
as ``signoff run signoff/pingtung_ddc-c.toml -D backend=build/c/backend_g4
--only drc --seed N -j 3`` side by side. ``scripts/drc_windows.py`` added up
the windows that the draws handed to the deck.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Markers judged
     - Markers of stock rules, not judged
   * - 1
     - PASS
     - 0
     - 31,255
   * - 2
     - PASS
     - 0
     - 30,765
   * - 3
     - PASS
     - 0
     - 30,090

.. code-block:: text

   drc_windows: 104 distinct windows in 3 runs

As in release 1.5 (run drc-c), 104 of the die's 238 windows were drawn, and
134 were not. The GDS and the database agreed at every seed (``gds/wires``,
``gds/cells``).
