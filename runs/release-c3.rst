Release 1.6, derivative C
=========================

Run release-c3 is ``make signoff VARIANT=c`` on a clean clone of commit
b08228f, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with run release-a8
and CI. Its lines are in ``runs/release-c3.txt``.

The first step built variant b's base layout with this commit's flow and
held it to release 1.4's (sha256 ``190c8cc8...``). The build then rebuilt
run g7's final layout byte for byte (sha256 ``de934dc4...``), so every figure
of run g7 stands. The sign-off command gave SIGNOFF PASS with 30 checks
passed, the record check among them, and every project step passed, the
power step too: ``signoff: SIGNED OFF, every step passed``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     base-b                   PASS   eco: PASS, build/b/backend/vt.def is the base of eco/single (sha256 190c8cc88bad1ef0fa0eb8a5d9f13368
     build                    PASS   merge_gds: wrote build/c/backend/pingtung_ddc.gds
     handoff                  PASS   handoff: PASS, 9 files in build/c/handoff
     signoff run              PASS   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     clock-report-final       PASS   clock_report: PASS
     utilization              PASS   utilization: PASS, 55.06% within 50% to 56%
     utilization-final        PASS   utilization: PASS, 56.19% within 0% to 100%
     vt-mix                   PASS   vt_mix: PASS, SLVT 3.6%, RVT 87.7% of 47671 cells
     leakage                  PASS   leakage: PASS, 0.0250 mW
     scan-shift-sim           PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
     check-spares             PASS   check_spares: PASS, 649 spares intact and 0 taken in build/c/backend/vt.def
     reset-x                  PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known in 1145 clk and 100 pclk cycles
     power-budget             PASS   power: PASS, 62.55 mW (at most 72.0), 9 of 9 macro instances within their expected power
   signoff: SIGNED OFF, every step passed

Figures: setup +19.0 ps at SS (func), hold +4.8 ps at FF (on a spare flop's
chain link), power 62.55 mW on the workload, 47,671 placed cells from 43,540
synthesized. CI on a clean clone of the same commit with an empty HOME:
13 passed, 0 failed, 578 s, its flow check of C among them.

Review findings, as this run covers them:

* R58: the clock report passed with the port registers within 16.4 ps of
  the mean at SS; the macro clock pins arrive 34 to 61 ps before the mean at
  SS with slews up to 35.6 ps; sign-off's clocks (worst clock slew 36.2 ps
  at TT) and electrical checks passed; 1,227 hold buffers after global
  route, 261 at the macro inputs (run g7).
* R59, R62: the power step, 9 of 9 macro instances within 0.05 mW of their
  expected figures, 62.55 mW against 72 mW.
* R60, R63: the bench's 12 runs with the gate assertions, 16 of 16 items,
  and the four-state reset check.
* R61: 62.55 mW on the whole workload run, against the plan's 65 to 69 mW.

Not run here: the DRC draws at seeds 2 and 3 (run drc-c16, on the same
layout) and the endpoint comparison (run agreement-c16).
