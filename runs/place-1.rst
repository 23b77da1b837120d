Placement at 889 ps
===================

The first full synthesis of the RTL (38,856 cells, 7,549 registers, 9,444 um2
with 3,933 um2 of macros) was taken through the floorplan, power grid, scan
swap, global placement, chain stitching and detailed placement, and timed at
SS with ideal clocks, 27 ps of uncertainty and the 5% and 10% derates.

Cause
-----

The worst paths of the first snapshot missed by 65 ps before repair. They
ran through the 17-bit pre-add of symmetric tap pairs in halfband 1, which
synthesis had built as a slow ripple chain because its own timing estimate
showed room. Nothing in the RTL was wrong.

Fix
---

Synthesis now times with a late derate 5% above the constraints', so it
builds the pre-adds and the adder trees as fast adders from the start.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack at SS
     - Total negative slack
     - Utilization
   * - before (first snapshot)
     - -65 ps
     - not recorded
     - 53%
   * - after, buffering only
     - -0.1 ps (one endpoint, sine table lookup)
     - 0
     - 53.3%
   * - after, timing repair
     - +35.7 ps
     - 0
     - 53.3%

After repair the worst path is halfband 1's ``pair_sum[39]`` into its adder
tree. The Vt mix after repair was 73.8% RVT, 14.4% LVT and 11.8% SLVT. The
placed netlist was proved equal to the RTL with ``scan_en`` held at 0.

Not checked in this run: the clock tree, hold at FF and routing.
