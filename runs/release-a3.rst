Release 1.2 sign-off of variant a
=================================

Run release-a3 is ``make signoff VARIANT=a`` on a clean clone of commit
ce49c99, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads. It rebuilt every stage from
synthesis to GDS (699 s), wrote and checked the hand-off views (15 s), ran
the whole sign-off command (693 s) and the project's own checks, partly side
by side with run release-b2. Its lines are in ``runs/release-a3.txt``.

.. code-block:: text

   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals   fail die_area_um2: 39214 (at most 22800) [open: ...]
   PASS  power   4 of 4 items passed
   PASS  ir      2 of 2 items passed
   PASS  record  17 of 17 items passed
   utilization   FAIL   utilization: FAIL, 30.57% outside 50% to 56%
   signoff: NOT SIGNED OFF, 2 of 10 steps did not pass

Variant a is not signed off. Its outline goal and the project's utilization
check fail, both listed in ``signoff/pending``, and every other check
passed. The final DEF is identical to that of run vt-floor-3, and up to the
ECO stage the layout is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup at SS, func and shift
     - +25.5 ps, +514.0 ps (+30.9 ps in func before Vt recovery)
   * - Hold at FF
     - +7.1 ps in both modes
   * - Port-register skew, clock skew, insertion, slew
     - 12.2 ps (9.8 ps at SS and 6.4 ps at FF by the project's script),
       28.3 ps, 266 ps, 20.3 ps
   * - Placed cells (synthesized)
     - 47,551 (42,509)
   * - Die, utilization
     - 442.8 x 88.56 um (39,214 um2), 30.57% placed, 31.94% final
   * - Power on the workload, of which macros
     - 84.7 mW, 55.3 mW
   * - IR drop
     - VDD 1.95% (13.6 mV), VSS 1.77% (12.4 mV)
   * - Vt mix, leakage at TT
     - SLVT 4.1%, RVT 92.6%; 0.0409 mW
   * - Routing, DRC, LVS
     - no marker; the deck ran on 81 of 405 windows, and on 174 at seeds 1
       to 3 (run drc-r12)
   * - Coverage, mutants
     - 99.7% and 99.1%; 29 of 30 and 20 of 20
   * - Hand-off
     - nine views, models within 2.11 ps of flat timing
   * - Scan shift, reset check
     - 1,024 bits through 8 chains; outputs known after both resets

Pending
-------

.. code-block:: text

   pingtung_ddc-a:goals:die_area_um2   die 442.8 x 88.56 um (39,214 um2) against at most 22,800: ...
   utilization-a                       placed utilization about 30% against the requirements' starting 53%, ...
