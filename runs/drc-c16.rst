DRC of derivative C's release 1.6 layout at three seeds
=======================================================

Run drc-c16 ran the sign-off command's drc check on run g7's final layout
(commit 013e778's flow, ``build/c/backend_g7``, final DEF sha256
``de934dc4...``): seed 1 within run g7's whole sign-off, seeds 2 and 3 alone,
as ``signoff run signoff/pingtung_ddc-c.toml -D backend=build/c/backend_g7
--only drc --seed N -j 2`` side by side. Run g4's layout passed at the same
three seeds (31,255, 30,765 and 30,090 markers of stock rules, 104 windows). ``scripts/drc_windows.py`` added up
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
     - 31,097
   * - 2
     - PASS
     - 0
     - 30,693
   * - 3
     - PASS
     - 0
     - 30,015

.. code-block:: text

   drc_windows: 105 distinct windows in 3 runs

105 of the die's 238 windows were drawn, and 133 were not (release 1.5:
104, run drc-c). The GDS and the database agreed at every seed (``gds/wires``,
``gds/cells``).
