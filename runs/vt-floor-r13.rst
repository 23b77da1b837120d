Vt recovery's guard on the release 1.3 layouts
==============================================

Vt recovery holds every endpoint's setup slack at SS at the smaller of its
slack before the stage and 17.8 ps, in its own timing, with a guard for the
difference between its extraction and sign-off's. The 8 ps guard was
measured on the release 1.2 layouts (run vt-floor), and spare cells change
variant b's placement, tree and routing (review R40), so the measurement was
repeated on both variants' release 1.3 layouts.

Each variant's final layout and the DEF of its ECO stage, the layout just
before Vt recovery, were timed by the sign-off command (``--only timing``).
The layouts were built from the tree of commit cd1f734; the first build of
variant b, with the 8 ps guard, differs from it only in that guard, and runs
release-a4 and release-b3 rebuilt the final layouts exactly.
``scripts/stage_endpoint_slack.tcl`` lists every endpoint under 60 ps in the
stage's own timing (its database and its SPEF after recovery), and
``scripts/check_vt_floor.py --stage`` compares it with sign-off's, endpoint
by endpoint, beside the floor check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage's guard
     - Largest excess of the stage over sign-off
     - Closest endpoint to its floor
     - Result
   * - Variant a (release 1.2's layout, unchanged)
     - 8 ps
     - +3.83 ps at ``u_nco.lane_offset[43]`` (52.69 against 48.86 ps)
     - ``u_nco.lane_offset[39]``, 25.46 ps, 7.66 ps above the floor
     - within the guard
   * - Variant b with spares, first build
     - 8 ps
     - +10.69 ps at ``u_second_halfband.g_history[1].g_line.line[38]``
       (49.66 against 38.97 ps)
     - ``pair_sum[16]`` of the second halfband, 29.64 ps, 11.84 ps above
     - over the guard
   * - Variant b with spares, guard raised
     - 12 ps
     - +10.69 ps at the same endpoint
     - ``u_stream.skid_q[9]``, 30.12 ps, 12.32 ps above the floor
     - within the guard

.. code-block:: text

   variant b, 12 ps guard
   vt: slow setup held per endpoint at its routed slack or 29.8 ps, whichever is smaller: 17.8 ps, 2% of the period, and 12.0 ps for the stage's parasitics against sign-off's
   vt: 4575 cells swapped to RVT in 5489 batches, 2943 given up
   vt: 1 endpoints under 29.8 ps at slow setup, 3 before; 0 under their floor
   vt_floor: 857 of 857 endpoints of the stage's timing compared; the stage reads at most +10.69 ps against sign-off, at u_front_end.u_second_halfband.g_history[1].g_line.line[38]$_SDFF_PP0_/D (49.66 against 38.97 ps)
   vt_floor: PASS, every endpoint at or above the smaller of its slack before and 17.8 ps

In variant b the excess passed 8 ps, so the guard of variant b was raised
to 12 ps and the stage run again. Variant a keeps 8 ps, so its final layout
stays release 1.2's. The endpoint with the largest excess lies on the second
halfband's delay line, and no swap reached its path: the excess was the same
with either guard. Its cause was not traced. The 12 ps guard cost 0.0005 mW
of leakage at TT (0.0328 to 0.0333 mW) and moved setup at sign-off from
+29.6 to +30.1 ps.

The check was seen to fail: with the 8 ps guard, ``check_vt_floor.py
--stage`` stopped with "the stage reads more than its guard of 8.0 ps above
sign-off". Only endpoints under 60 ps in the stage's timing are compared.
