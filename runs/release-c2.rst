Release 1.6 candidate, derivative C
===================================

Run release-c2 is ``make signoff VARIANT=c`` on a clean clone of commit
308fadf, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with runs release-a7
and release-b6. Its lines are in ``runs/release-c2.txt``.

The first step built variant b's base layout and held it to release 1.4's
(sha256 ``190c8cc8...``), since C's frozen table reads it. The build then
rebuilt run g4's final layout byte for byte (sha256 ``7fb9c533...``), with
the gated macro clocks, so every figure of run g4 stands. The sign-off
command gave SIGNOFF PASS with 30 checks passed, the record check among
them, and every project step passed, the new power step too:
``signoff: SIGNED OFF, every step passed``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     base-b                   PASS   eco: PASS, build/b/backend/vt.def is the base of eco/single (sha256 190c8cc88bad1ef0fa0eb8a5d9f13368
     build                    PASS   merge_gds: wrote build/c/backend/pingtung_ddc.gds
     handoff                  PASS   handoff: PASS, 9 files in build/c/handoff
     signoff run              PASS   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     clock-report-final       PASS   clock_report: PASS
     utilization              PASS   utilization: PASS, 55.05% within 50% to 56%
     utilization-final        PASS   utilization: PASS, 56.28% within 0% to 100%
     vt-mix                   PASS   vt_mix: PASS, SLVT 3.3%, RVT 88.1% of 47861 cells
     leakage                  PASS   leakage: PASS, 0.0241 mW
     scan-shift-sim           PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
     check-spares             PASS   check_spares: PASS, 649 spares intact and 0 taken in build/c/backend/vt.def
     reset-x                  PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known in 1145 clk and 100 pclk cycles
     power-budget             PASS   power: PASS, 62.64 mW (at most 72.0), 9 of 9 macro instances within their expected power
   signoff: SIGNED OFF, every step passed

Figures: setup +19.0 ps at SS (func), hold +8.3 ps at FF, power 62.64 mW
on the workload, 47,861 placed cells from 43,540 synthesized.

Review findings, as this run covers them:

* R58: the clock report passed with the port registers within 20.3 ps of
  the mean at SS; sign-off's clocks (worst clock slew 35.5 ps at TT) and
  electrical checks passed.
* R59, R62: the power step, 9 of 9 macro instances within 0.05 mW of their
  expected figures (each within 0.005 mW), 62.64 mW against 72 mW.
* R60, R63: the bench's 12 runs with the gate assertions, 16 of 16 items,
  and the four-state reset check.
* R61: 62.64 mW on the whole workload run, against the plan's 65 to 69 mW;
  the leaf buffers and the Vt order took the last 2.1 mW.

Not run here: the DRC draws at seeds 2 and 3 (run drc-c16, on the same
layout) and the endpoint comparison (run agreement-c16).

This run was not the release. CI's flow check of C, run on the same
commit, then failed at scan stitching: the trigger's port register and its
inverter stood 17.4 um from ``trig_out`` against the floorplan check's
15 um, which ``make signoff`` does not run. Runs g5 to g7 followed (run
record closure-c16), and run release-c3 signed off run g7's layout on commit
b08228f.
