Release 1.4 sign-off of variant a
=================================

Run release-a5 is ``make signoff VARIANT=a`` on a clean clone of commit
cee02ab, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads. It rebuilt every stage from
synthesis to GDS (1,179 s, side by side with run release-b4 and the
development runs of the ECO ``single``), wrote and checked the hand-off
views (41 s), ran the whole sign-off command (1,228 s) and the project's
own checks. Its lines are in ``runs/release-a5.txt``.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals   2 of 3 items passed (die_area_um2: 39214, at most 22800)
   PASS  lock    3 of 3 items passed
   PASS  record  17 of 17 items passed
   utilization   FAIL   utilization: FAIL, 30.57% outside 50% to 56%
   signoff: NOT SIGNED OFF, 2 of 11 steps did not pass

Release 1.4 changes nothing in variant a: its ``make signoff`` runs the same
steps as in release 1.3, and its final DEF is byte for byte that of
release 1.2 (sha256 ``43918e8a...``), so every figure of run release-a3
stands: setup +25.5 ps and +514.0 ps, hold +7.1 ps, 84.7 mW, IR drop 1.95%,
SLVT 4.1% and RVT 92.6%, leakage 0.0409 mW at TT. Variant a has neither
spares nor ``CTRL.SINGLE``. The outline goal and the project's utilization
check fail, both listed in ``signoff/pending``, and every other check
passed. The lock check passed with the locked RTL, 39 files in all.
