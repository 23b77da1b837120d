Release 1.5 sign-off of variant a
=================================

Run release-a6 is ``make signoff VARIANT=a`` on a clean clone of commit
e09b32b, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with runs release-b5
and release-c1. It rebuilt every stage from synthesis to GDS (968 s), held
the final DEF to release 1.2's (the new step final-def), wrote and checked
the hand-off views, ran the whole sign-off command (1,618 s) and the
project's own checks. Its lines are in ``runs/release-a6.txt``.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
     final-def                PASS   held: PASS, each file matches flow/release.sha256
     utilization              FAIL   utilization: FAIL, 30.57% outside 50% to 56%
   signoff: NOT SIGNED OFF, 2 of 12 steps did not pass

Release 1.5 changes nothing in variant a. The flow that derivative C added
to leaves every setting that variant a reads as it was, and the final DEF is
release 1.2's byte for byte (sha256 ``43918e8a...``), so every figure of run
release-a3 stands. The outline goal and the project's utilization check
fail, both listed in ``signoff/pending``, and every other check passed,
the record check among them.
