Release 1.6 sign-off of variant b
=================================

Run release-b6 is ``make signoff VARIANT=b`` on a clean clone of commit
308fadf, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with runs release-a7
and release-c2 and later release-a8, release-c3 and CI. Its lines are in
``runs/release-b6.txt``. The commits from 308fadf to b08228f add flow steps
that variant b does not enable (the trigger chain's pull and the Vt stage's
lift), move no setting of b's, and change the floorplan check; run
release-c3 rebuilt b's base at b08228f to the same hash, and CI held b's
synthesized netlist and placed DEF to release 1.4's there.

Release 1.6 changes nothing in variant b. The base's final DEF is release
1.4's byte for byte (sha256 ``190c8cc8...``, the step eco-base), and so is
the ECO's (``e4c696bd...``). The base's sign-off gave SIGNOFF PASS with 29
checks, the ECO's SIGNOFF PASS with 30, the record check passed in both,
and every project step of both passed up to ``eco-drc``, the spare check of
the ECO's layout at ``638 spares intact and 11 taken``.

``eco-drc`` was tried again, as every 'tool:' row is at a new version of the
sign-off command (1.6d). Every one of the 32 seeds passed with no marker
judged. c0r0 was first drawn at seed 26, and c3r3 and c3r4, over the record
macro, were drawn by none, as in releases 1.4 and 1.5, so ``eco-drc`` failed
at its limit after 7,121 s and the run ends ``signoff: NOT SIGNED OFF, 1 of
22 steps did not pass``. That step stays on the 'tool:' row ``eco-drc-b``,
with the router's checker standing in for the two windows.
