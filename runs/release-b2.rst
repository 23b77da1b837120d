Release 1.2 sign-off of derivative B
====================================

Run release-b2 is ``make signoff VARIANT=b`` on a clean clone of commit
ce49c99, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads. It rebuilt every stage from
synthesis to GDS (392 s), wrote and checked the hand-off views (23 s), ran
the whole sign-off command (837 s) and the project's own checks, side by
side with run release-a3 for part of the time. Its lines are in
``runs/release-b2.txt``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  power   4 of 4 items passed
   PASS  ir      2 of 2 items passed
   PASS  record  17 of 17 items passed
   signoff: SIGNED OFF, every step passed

Derivative B is signed off: every check of the sign-off command passed or
had nothing to judge, and so did every project check. The final DEF is
identical to that of run vt-floor-3, so the record check found the figures
recorded from that run within its bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup at SS, func and shift
     - +18.1 ps, +344.0 ps (+17.0 ps in func before Vt recovery)
   * - Hold at FF
     - +9.3 ps in both modes
   * - Port-register skew, clock skew, insertion, slew
     - 13.6 ps (14.1 ps at SS and 8.2 ps at FF by the project's script),
       45.5 ps, 245 ps, 23.0 ps
   * - Placed cells (synthesized)
     - 46,475 (42,430)
   * - Die, utilization
     - 334.8 x 66.96 um (22,418 um2), 54.15% placed, 55.91% final
   * - Power on the workload, of which macros
     - 86.3 mW, 58.6 mW
   * - IR drop
     - VDD 1.91% (13.4 mV), VSS 1.96% (13.7 mV)
   * - Vt mix, leakage at TT
     - SLVT 3.4%, RVT 92.1%; 0.0338 mW
   * - Routing, DRC, LVS
     - no marker; the deck ran on 48 of 238 windows, and on 106 at seeds 1
       to 3 (run drc-r12)
   * - Coverage, mutants
     - 99.7% and 99.1%; 29 of 30 and 20 of 20
   * - Hand-off
     - nine views, models within 1.71 ps of flat timing
   * - Scan shift, reset check
     - 1,024 bits through 8 chains; outputs known after both resets

Variant b has no pending row. The lock check passed with three locked limits
files, the common one and one for each variant, each included where its
name applies.
