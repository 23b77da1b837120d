Release 1.5 sign-off of variant b
=================================

Run release-b5 is ``make signoff VARIANT=b`` on a clean clone of commit
e09b32b, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with runs release-a6
and release-c1 and CI. Its lines are in ``runs/release-b5.txt``.

Release 1.5 changes nothing in variant b. The base's final DEF is release
1.4's byte for byte (sha256 ``190c8cc8...``, the step eco-base), and so is
the ECO's (``e4c696bd...``). The base's sign-off gave SIGNOFF PASS with 29
checks, the ECO's SIGNOFF PASS with 30, the record check passed in both,
and every project step of both passed up to ``eco-drc``. The spare check of
the ECO's layout now reads ``638 spares intact and 11 taken``.

``eco-drc`` now runs four seeds side by side on two threads each and
removes each passed seed's window clips (174 MB left of each seed's
folder). Its draws are release-b4's, seed by seed, since the GDS is the
same: after seed 4, the same 8 of the 18 crossed windows were undrawn.

Every one of the 32 seeds passed with no marker judged. c0r0 was first
drawn at seed 26, as in release-b4, and c3r3 and c3r4, over the record
macro, were drawn by none, so ``eco-drc`` failed at its limit after 8,582 s
(eight rounds of four seeds), and the run ends ``signoff: NOT SIGNED OFF,
1 of 22 steps did not pass``. That step stays on the 'tool:' row
``eco-drc-b``, with the router's checker standing in for the two windows.
The folders of the 32 passed seeds took 174 MB each, where the disk filled
in release-b4.
