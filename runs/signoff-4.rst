First full sign-off pass
========================

The layout of commit 21e2cc3, with the coefficient macro upright (run
route-2), was built from synthesis to GDS and the whole sign-off command ran
with ``--record``. It gave SIGNOFF PASS: 28 checks passed and six had nothing
to judge. The pending rows for routing, DRC, LVS and the hand-off were taken
out before the run, and the only row left is the project's own utilization
target, which the command does not judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (on its side)
     - signoff-4 (upright)
   * - Verdict
     - SIGNOFF OPEN, routing, drc and lvs open
     - SIGNOFF PASS
   * - Router markers, DRC markers, LVS shorts
     - 688, 5, 3
     - 0, 0, 0
   * - Setup slack, func, SS
     - +9.6 ps
     - +9.8 ps
   * - Setup slack, shift, SS
     - +455 ps
     - +496 ps
   * - Hold slack, FF
     - +8.3 ps
     - +5.3 ps
   * - Port-register skew, clock skew
     - 7.5 ps, 34.7 ps
     - 11.8 ps, 26.3 ps
   * - Power on the workload
     - 73.1 mW
     - 72.6 mW
   * - IR drop
     - 2.07%
     - 2.10%
   * - Placed cells, utilization
     - 43,550, 55.6%
     - 43,307, 29.1%
   * - Wire length
     - 221,824 um
     - 241,740 um

The extra wire comes from the longer die. The mutant figures are unchanged
(29 of 30 and 19 of 20), with the same two survivors. The DRC deck ran on 81
of the 405 windows, and a second draw (``--seed 2``) of the same layout in
run route-2 was also clean.

``make handoff`` now writes every view, since extraction accepts the layout:
GDS, LEF, netlist, SDC, and SPEF and Liberty at SS and FF. This layout still
had the ADC pins over 0.625 to 0.995 of the south edge, which run route-2
moved afterwards.
