Release 1.7, variant a
======================

Run release-a9 is ``make signoff VARIANT=a`` on a clean clone of commit
3d3551a, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with run release-b7
and CI. Its lines are in ``runs/release-a9.txt``.

The build rebuilt run status-a1's layout byte for byte: the synthesized
netlist, the placed DEF and the final DEF match ``flow/release.sha256``
(final DEF sha256 ``fb20c171...``), which the final-def step checked. The
sign-off command gave SIGNOFF OPEN with 28 checks passed, the lock and
record checks among them, and only the outline goal open, which the pending
list holds. Every project step passed but the utilization check, which fails
as listed (30.50% against 50% to 56%). The hand-off models lie within
1.21 ps of flat timing at SS and FF.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
     final-def                PASS   held: PASS, each file matches flow/release.sha256
     handoff                  PASS   handoff: PASS, 9 files in build/a/handoff
     utilization              FAIL   utilization: FAIL, 30.50% outside 50% to 56%
     state-skew               PASS   state_skew: PASS, RUNNING and DRAINED never both 1 in 600 restarts with either flag 300 ps late
     (build, clock-report-final, utilization-final, vt-mix, leakage, scan-shift-sim, check-spares and reset-x: each PASS)
   signoff: NOT SIGNED OFF, 2 of 13 steps did not pass

The commits after 3d3551a change records, documents, the pending list and
variant b's own settings, none of which variant a's build reads; CI on the
release commit held a's netlist and placed DEF to the same hashes. DRC ran
at seed 1 alone, in the sign-off run.
