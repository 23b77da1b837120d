Release 1.3 sign-off of derivative B
====================================

Run release-b3 is ``make signoff VARIANT=b`` on a clean clone of commit
cd1f734, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads. It rebuilt every stage from
synthesis to GDS, the spare stage among them (325 s), wrote and checked the
hand-off views (18 s), ran the whole sign-off command (693 s) and the
project's own checks, the new spare check among them, partly side by side
with run release-a4 and the ECO trial's sign-off. Its lines are in
``runs/release-b3.txt``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  size    2 of 2 items passed
   PASS  record  17 of 17 items passed
   check-spares  PASS  check_spares: PASS, 649 spares intact in build/b/backend/vt.def
   signoff: SIGNED OFF, every step passed

Derivative B with its spare cells is signed off. The final DEF is identical
to the one on which the record was renewed, the layout of run
vt-floor-r13 with variant b's 12 ps guard (sha256 ``190c8cc8...``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup at SS, func and shift
     - +30.1 ps, +362.8 ps (+30.0 ps in func before Vt recovery)
   * - Hold at FF
     - +6.4 ps in both modes, on the chain link from
       ``spare_front_end_09_flop_0``
   * - Port-register skew, clock skew, insertion, slew
     - 12.1 ps (13.3 ps at SS and 7.4 ps at FF by the project's script),
       30.5 ps, 248 ps, 24.4 ps
   * - Placed cells (synthesized), spares
     - 46,496 (42,430, of which 42,415 logic cells against the ceiling of
       100,000); 649 spares in 46 clusters
   * - Die, utilization
     - 334.8 x 66.96 um (22,418 um2), 55.12% placed, 56.12% final
   * - Power on the workload, of which macros
     - 86.6 mW, 58.6 mW
   * - IR drop
     - VDD 1.91% (13.4 mV), VSS 1.96% (13.7 mV)
   * - Vt mix, leakage at TT
     - SLVT 3.4%, RVT 92.0%; 0.0507 mW before recovery, 0.0333 mW after
   * - Routing, DRC, LVS
     - no marker; seeds 1 to 3 each PASS (run drc-r13)
   * - Coverage, mutants
     - 99.7% and 99.1%; 29 of 30 and 20 of 20
   * - Hand-off
     - nine views, models within 1.70 ps of flat timing (run handoff-r13)
   * - Scan shift, reset check
     - 1,024 bits through 8 chains with the spare flops; outputs known after
       both resets

Variant b has no pending row. The project holds no ``tb/pending``, which the
sign-off command reads as an empty list, narrower than the lock's single row
``*``; the lock check passed (3 of 3).
