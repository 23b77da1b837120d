Third full sign-off, after Vt recovery
======================================

The layout of commit 88677a6 was rebuilt from synthesis through the new Vt
recovery stage (run vt-1), and the whole sign-off command ran with
``--record``. It gave SIGNOFF OPEN: 25 checks passed, and routing, drc and
lvs failed on the items listed in ``signoff/pending``. The routing, DRC and
LVS markers are those of run signoff-2, since the recovery changes no metal.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack, func, SS
     - +61.2 ps
     - +9.6 ps
   * - Setup slack, shift, SS
     - +514 ps
     - +455 ps
   * - Hold slack, FF
     - +7.2 ps
     - +8.3 ps
   * - Port-register skew
     - 7.5 ps
     - 7.5 ps
   * - Power on the workload
     - 73.7 mW
     - 73.1 mW
   * - Leakage in that power (cells and macros, TT)
     - 0.976 mW
     - 0.931 mW
   * - SLVT, RVT (project script)
     - 14.3%, 72.7%
     - 3.7%, 91.9%
   * - Standard-cell leakage at TT (project script)
     - 0.0704 mW
     - 0.0279 mW

The recovery spent most of the setup margin, as intended: it stops at 35 ps
on the flow's estimated wires, which sign-off reads as +9.6 ps. The project's
own checks pass on this layout: clock report (port registers within 8.6 ps
at SS and 6.7 ps at FF), utilization 55.6%, Vt mix, leakage, the scan shift
through all eight chains and the reset check. ``make handoff`` still stops
at extraction, which refuses the layout's shorts.

Run time: 8 minutes for the flow on 8 threads from synthesis to GDS, plus 4
for the recovery, and 16 minutes for the sign-off command. An excerpt of its
output is in signoff-3.txt.

``make signoff`` on commit 04fa6d9, with every stage up to date, then ran the
whole chain and gave the same verdict with 26 checks passed, the record check
now comparing the figures against runs/signoff.csv. Its summary:

.. code-block:: text

     build                PASS          4
     handoff              FAIL          7  handoff: FAIL, extraction refused the layout: RCX-0577
     signoff run          OPEN        906  SIGNOFF OPEN pingtung_ddc (not signed off): 26 passed; open: routing, drc, lvs
     clock-report-final   PASS          8  clock_report: PASS
     utilization-final    PASS          0  utilization: PASS, 55.60%
     vt-mix               PASS          1  vt_mix: PASS, SLVT 3.7%, RVT 91.9% of 43550 cells
     leakage              PASS          2  leakage: PASS, 0.0279 mW
     scan-shift-sim       PASS        201  scan_shift_sim: PASS, 1024 bits through 8 chains
     reset-x              PASS          2  reset_x: PASS, out_valid, trig_out, pready and pslverr known
   signoff: NOT SIGNED OFF, 2 of 9 steps did not pass
