Release 1.7, derivative C
=========================

Run release-c5 is ``make signoff VARIANT=c`` on a clean clone of commit
99831a6, the release commit of derivative C, beside the specification's
folder, with an empty build folder and an empty HOME, at the default 8
threads, side by side with runs release-a10 and release-b8 and CI. Its lines
are in ``runs/release-c5.txt``. It repeats run release-c4 (commit 3fab4ba)
after variant b's layout changed (run status-b3), since C's frozen table
reads b's final DEF.

The first step built variant b's layout and held its final DEF to
``flow/release.sha256`` (sha256 ``1880a6e5...``). The build rebuilt run
status-c1's layout byte for byte (final DEF sha256 ``c61d392b...``), as run
release-c4 had, so every figure of runs status-c1 and release-c4 stands. The
sign-off command gave SIGNOFF PASS with 30 checks passed, the frozen check
of die, pins and pin order against b's new layout, the lock and the record
among them, and every project step passed: ``signoff: SIGNED OFF, every step
passed``. The hand-off models lie within 1.98 ps of flat timing.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     base-b                   PASS   held: PASS, each file matches flow/release.sha256
     utilization              PASS   utilization: PASS, 54.97% within 50% to 56%
     state-skew               PASS   state_skew: PASS, RUNNING and DRAINED never both 1 in 600 restarts with either flag 300 ps late
     power-budget             PASS   power: PASS, 62.45 mW (at most 72.0), 9 of 9 macro instances within their expected power
     (build, handoff, clock-report-final, utilization-final, vt-mix, leakage, scan-shift-sim, check-spares
     and reset-x: each PASS)
   signoff: SIGNED OFF, every step passed
