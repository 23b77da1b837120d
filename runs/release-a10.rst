Release 1.7, variant a
======================

Run release-a10 is ``make signoff VARIANT=a`` on a clean clone of commit
99831a6, the release commit of variant a, beside the specification's folder,
with an empty build folder and an empty HOME, at the default 8 threads, side
by side with runs release-c5 and release-b8 and CI. Its lines are in
``runs/release-a10.txt``. It repeats run release-a9 (commit 3d3551a) after
the flow began to read each variant's own settings file, which variant a
does not have.

The build rebuilt run status-a1's layout byte for byte again: netlist,
placed DEF and final DEF match ``flow/release.sha256`` (final DEF sha256
``fb20c171...``). The sign-off command gave SIGNOFF OPEN with 28 checks
passed, the lock and record checks among them, and only the outline goal
open, which the pending list holds. Every project step passed but the
utilization check, which fails as listed (30.50% against 50% to 56%). The
hand-off models lie within 1.21 ps of flat timing at SS and FF. DRC ran at
seed 1 alone, in the sign-off run.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
     final-def                PASS   held: PASS, each file matches flow/release.sha256
     utilization              FAIL   utilization: FAIL, 30.50% outside 50% to 56%
     (build, handoff, clock-report-final, utilization-final, vt-mix, leakage, scan-shift-sim, check-spares,
     reset-x and state-skew: each PASS)
   signoff: NOT SIGNED OFF, 2 of 13 steps did not pass
