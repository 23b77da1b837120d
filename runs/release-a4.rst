Release 1.3 sign-off of variant a
=================================

Run release-a4 is ``make signoff VARIANT=a`` on a clean clone of commit
cd1f734, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads. It rebuilt every stage from
synthesis to GDS (830 s, side by side with run release-b3), wrote and
checked the hand-off views (17 s), ran the whole sign-off command (764 s)
and the project's own checks. Its lines are in ``runs/release-a4.txt``.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals   2 of 3 items passed (die_area_um2: 39214, at most 22800)
   PASS  size    2 of 2 items passed
   PASS  record  17 of 17 items passed
   utilization   FAIL   utilization: FAIL, 30.57% outside 50% to 56%
   check-spares  PASS   check_spares: PASS, no spares inserted and none in build/a/backend/vt.def
   signoff: NOT SIGNED OFF, 2 of 11 steps did not pass

Variant a has no spares: its spare stage passes the placement on unchanged,
and its final DEF is byte for byte that of release 1.2 (runs vt-floor-3 and
release-a3, sha256 ``43918e8a...``), so every figure of run release-a3
stands: setup +25.5 ps and +514.0 ps, hold +7.1 ps, 84.7 mW, IR drop 1.95%,
SLVT 4.1% and RVT 92.6%, leakage 0.0409 mW at TT. The outline goal and the
project's utilization check fail, both listed in ``signoff/pending``, and
every other check passed.
