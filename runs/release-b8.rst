Release 1.7, variant b
======================

Run release-b8 is ``make signoff VARIANT=b`` on a clean clone of commit
ffc994f, the release commit of variant b, beside the specification's folder,
with an empty build folder and an empty HOME, at the default 8 threads, side
by side with runs release-a10 and release-c5 and CI. Its lines are in
``runs/release-b8.txt``.

The build rebuilt run status-b3's layout byte for byte: netlist, placed DEF
and final DEF match ``flow/release.sha256`` (final DEF sha256
``1880a6e5...``), which the final-def step checked. The sign-off command gave
SIGNOFF PASS with 29 checks passed, the lock and record checks among them,
and every project step passed: ``signoff: SIGNED OFF, every step passed``.
The hand-off models lie within 1.90 ps of flat timing at SS and FF. DRC ran
at seed 1 alone, in the sign-off run. CI on a clean clone of the same commit
passed all 15 steps, the floorplan check of b's placement among them.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     build                    PASS   merge_gds: wrote build/b/backend/pingtung_ddc.gds
     final-def                PASS   held: PASS, each file matches flow/release.sha256
     handoff                  PASS   handoff: PASS, 9 files in build/b/handoff
     utilization              PASS   utilization: PASS, 54.54% within 50% to 56%
     check-spares             PASS   check_spares: PASS, 664 spares intact and 0 taken in build/b/backend/vt.def
     state-skew               PASS   state_skew: PASS, RUNNING and DRAINED never both 1 in 600 restarts with either flag 300 ps late
     (clock-report-final, utilization-final, vt-mix, leakage, scan-shift-sim and reset-x: each PASS)
   signoff: SIGNED OFF, every step passed
