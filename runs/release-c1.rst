Release 1.5, derivative C
=========================

Run release-c1 is ``make signoff VARIANT=c`` on a clean clone of commit
e09b32b, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with runs release-a6
and release-b5. Its lines are in ``runs/release-c1.txt``.

The first step built variant b's base layout and held it to release 1.4's
(sha256 ``190c8cc8...``), since C's frozen table reads it. The build then
rebuilt run c-6's final layout byte for byte (sha256 ``890456d4...``), so
every figure of run c-6 stands, and the sign-off command gave SIGNOFF PASS
with 30 checks passed, the record check among them. Every project step
passed: ``signoff: SIGNED OFF, every step passed``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     base-b                   PASS   eco: PASS, build/b/backend/vt.def is the base of eco/single (sha256 190c8cc88bad1ef0fa0eb8a5d9f13368
     build                    PASS   merge_gds: wrote build/c/backend/pingtung_ddc.gds
     handoff                  PASS   handoff: PASS, 9 files in build/c/handoff
     signoff run              PASS   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
     clock-report-final       PASS   clock_report: PASS
     utilization              PASS   utilization: PASS, 55.22% within 50% to 56%
     utilization-final        PASS   utilization: PASS, 57.03% within 0% to 100%
     vt-mix                   PASS   vt_mix: PASS, SLVT 3.3%, RVT 87.9% of 49201 cells
     leakage                  PASS   leakage: PASS, 0.0257 mW
     scan-shift-sim           PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
     check-spares             PASS   check_spares: PASS, 649 spares intact and 0 taken in build/c/backend/vt.def
     reset-x                  PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known in 1145 clk and 100 pclk cycles
   signoff: SIGNED OFF, every step passed

Review findings, as this run covers them:

* R51: C's own configuration includes its locked limits alone (lock:
  ``0 locked limits files of this name are not included``), and the sdc
  check holds the 0.8 ns period and targets in every mode and corner.
* R52: every ``set_max_delay`` is 800 ps (``max_delays_ns=0.8``), and the
  sdc, constrained and exceptions checks pass, 16 exceptions with reasons.
* R54: 54.2% at the floorplan, 55.22% placed, 57.03% final.
* R55: bench 16 of 16 on the patched sources, coverage 99.7% of lines and
  99.1% of branches, mutants 29 of 30 and 20 of 20, gate-level simulation
  24 of 24, with the single-shot cases on C's netlists.
* R56: sign-off's closest endpoint is on ``out_ready``, +17.3 ps at
  ``u_stream.out_q[11]``.
* R57: frozen, 0 changes of pins, pin order and outline against variant b's
  base.

Not run here: the DRC draws at seeds 2 and 3 (run drc-c, on the same
layout) and the endpoint comparison (run agreement-c).
