Release 1.6 sign-off of variant a
=================================

Run release-a8 is ``make signoff VARIANT=a`` on a clean clone of commit
b08228f, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with run release-c3.
It rebuilt every stage from synthesis to GDS, held the final DEF to release
1.2's, wrote and checked the hand-off views, ran the whole sign-off command
and the project's own checks. Its lines are in ``runs/release-a8.txt``. Run
release-a7 gave the same on commit 308fadf.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
     final-def                PASS   held: PASS, each file matches flow/release.sha256
     utilization              FAIL   utilization: FAIL, 30.57% outside 50% to 56%
   signoff: NOT SIGNED OFF, 2 of 12 steps did not pass

Release 1.6 changes nothing in variant a. The flow options that derivative C
uses are off in variant a, and the final DEF is release 1.2's byte for byte
(sha256 ``43918e8a...``), so every figure of run release-a3 stands. The
outline goal and the project's utilization check fail, both listed in
``signoff/pending``, and every other check passed, the record check among
them.
