Release 1.7, derivative C
=========================

Run release-c4 is ``make signoff VARIANT=c`` on a clean clone of commit
3fab4ba, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with the record runs
status-a2 and status-b2 and, later, runs release-a9 and release-b7. Its lines
are in ``runs/release-c4.txt``.

The first step built variant b's layout from its patched copy and held its
final DEF to ``flow/release.sha256`` (sha256 ``722de762...``), the layout
that C's frozen table reads. The build then rebuilt run status-c1's final
layout byte for byte (sha256 ``c61d392b...``), so every figure of run
status-c1 stands. The sign-off command gave SIGNOFF PASS with 30 checks
passed, the lock and record checks among them, and every project step
passed, the new ``state-skew`` step and the power step too:
``signoff: SIGNED OFF, every step passed``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     base-b                   PASS   held: PASS, each file matches flow/release.sha256
     build                    PASS   merge_gds: wrote build/c/backend/pingtung_ddc.gds
     handoff                  PASS   handoff: PASS, 9 files in build/c/handoff
     utilization              PASS   utilization: PASS, 54.97% within 50% to 56%
     utilization-final        PASS   utilization: PASS, 56.38% within 0% to 100%
     vt-mix                   PASS   vt_mix: PASS, SLVT 3.6%, RVT 87.8% of 48116 cells
     leakage                  PASS   leakage: PASS, 0.0255 mW
     check-spares             PASS   check_spares: PASS, 664 spares intact and 0 taken in build/c/backend/vt.def
     state-skew               PASS   state_skew: PASS, RUNNING and DRAINED never both 1 in 600 restarts with either flag 300 ps late
     power-budget             PASS   power: PASS, 62.45 mW (at most 72.0), 9 of 9 macro instances within their expected power
     (clock-report-final, scan-shift-sim and reset-x: each PASS)

Against release 1.6 (run release-c3): setup +19.1 against +19.0 ps at SS,
hold +8.2 against +4.8 ps at FF, 62.45 against 62.55 mW, IR drop 1.27%
against 1.24%, 664 spares in 47 clusters against 649 in 46, and 1,916 hold
buffers after global route against 1,227. The hand-off models lie within
1.98 ps of flat timing at SS and FF (1.54 ps in release 1.6). DRC ran at
seed 1 alone, in the sign-off run.
