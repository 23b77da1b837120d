Spare cells in variant b
========================

The spare stage (``flow/spares.tcl``) now runs after global placement in
variant b and passes variant a's placement on unchanged. Its log on variant
b:

.. code-block:: text

   spares: 5 narrow regions between south macros, 10 clusters in them
   spares: grid of 16 by 3 at 20.7 by 20.9 um, 35 points, 7 of them moved clear of macros
   spares: 1 clusters added where cells lay beyond 15.0 um, farthest cell now 14.8 um from a cluster
   spares: 3 columns, 46 clusters, 649 cells: tie 46, inv 92, buf 92, nand2 46, nor2 46, and2 46, or2 46, xor2 46, xnor2 46, aoi22 46, oai22 46, flop 46, apbflop 5

The five narrow regions are the south parts of lanes 1 to 4 and the
coefficient channel; lane 0 opens to the control column and is covered by
the grid. The first try dropped every grid point within reach of a macro
and so needed 13 added clusters, 51 in all. Grid points are now moved clear
of the halos instead. Two cells that global placement had left in the
0.4 um gap between bank 1's halo and the coefficient macro's are left out of
the distance search, since legalization moves them.

The first build also showed that repair in detailed placement resized two
``pclk`` spare flops (to ``SDFHx2`` and ``SDFHx3``), and that legalization
had pushed one cluster, whose centre lay in the narrow gap between the two
record macros, 7 um south. Spare flops are now dont_touch like the gates, lifted only for
stitching, the tree and hold repair, and every cluster centre is kept 2 um
clear of the halos.

The figures below compare the release 1.2 layout of variant b (run
release-b2) with the release 1.3 layout, which the stage built from the
same synthesis and floorplan (commit cd1f734, rebuilt exactly by run
release-b3). Each comes from the sign-off command's report
of the final layout unless the row names a script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, no spares
     - Release 1.3, spares
   * - Spares
     - none
     - 649 cells in 46 clusters, 81.0 um2 (1.4% of the placed cells, 0.39%
       of the core)
   * - Farthest placed cell from a cluster (``scripts/check_spares.py``)
     - none
     - 15.5 um (21.9 um along x and y), at ``clock_macro_buffer_03610``
   * - Placed cells (synthesized 42,430)
     - 46,475
     - 46,496
   * - Cell area
     - 7,262.3 um2
     - 7,306.1 um2
   * - Utilization planned at the floorplan, which the spares follow
     - 53.4%
     - 53.4%, and 53.8% with the spares' 81.0 um2
   * - Utilization after global placement, with the spares
     - 53.80%
     - 54.19%
   * - Utilization placed (``make utilization``, 50% to 56%) and final
     - 54.15%, 55.91%
     - 55.12%, 56.12%
   * - Standard-cell leakage at TT, before and after Vt recovery
     - 0.0504 mW, 0.0338 mW
     - 0.0507 mW, 0.0333 mW
   * - Clock tree cells' power on the workload (``scripts/clock_power.py``)
     - 6.034 mW (851 cells)
     - 6.290 mW (858 cells)
   * - Power on the workload
     - 86.30 mW
     - 86.65 mW
   * - Setup at SS, func (before Vt recovery) and shift
     - +18.1 ps (+17.0 ps), +344.0 ps
     - +30.1 ps (+30.0 ps), +362.8 ps
   * - Hold at FF, func and shift
     - +9.3 ps
     - +6.4 ps, on the chain link from ``spare_front_end_09_flop_0``
   * - Hold buffers after global route: macro, functional, shift
     - 1,860: 346, 1,058, 456 (run hold-b1)
     - 1,083: 243, 451, 389
   * - Wire length
     - 302,350 um
     - 312,920 um
   * - Scan chains on ``clk`` and ``pclk``
     - 7 x 1,122 or 1,123, and 428
     - 7 x 1,128 or 1,129, and 433
   * - IR drop, VDD and VSS
     - 1.91%, 1.96%
     - 1.91%, 1.96%

Repair in detailed placement added 773 buffers beside the spares, 358 more
than without them, mostly rebuffering on setup paths, so the placed
utilization rose by 0.97 points, of which the spares themselves take 0.39.
The hold buffers after global route fell by 777, most of them in the
functional class. The spares changed legalization, the tree's clustering and
repair, and the fall was not traced to one cause. The worst hold path of the
block is now a spare flop's chain link, which hold repair treats as any
other and which still meets its 8 ps uncertainty with 6.4 ps to spare.

``make check-spares`` runs ``scripts/check_spares.py`` on the final DEF:

.. code-block:: text

   check_spares: 649 of 649 spares intact, 0 taken by a change
   check_spares: 46 clusters; the farthest cell, clock_macro_buffer_03610, lies 15.5 um from its nearest cluster (21.9 um along x and y)
   check_spares: PASS, 649 spares intact in build/b/backend/vt.def

On a copy of that DEF with one spare resized, one swapped to LVT, one
removed and one output tied into a tie net, it failed as it must:

.. code-block:: text

   check_spares:   spare_control_02_xor2_0: missing
   check_spares:   spare_front_end_03_inv_1: master INVx4_ASAP7_75t_L, inserted as INVx4_ASAP7_75t_R
   check_spares:   spare_zoom_07_nand2_0: master NAND2x2_ASAP7_75t_R, inserted as NAND2x1_ASAP7_75t_R
   check_spares:   spare_zoom_10_buf_0: output Y on spare_zoom_10_tie
   check_spares: FAIL, 4 faults

The scan shift simulation passed through all eight chains with the spare
flops in them, the floorplan check found every scan flop on a chain, and the
whole sign-off command passed every check on this layout but the record
check, whose wire length had been recorded without spares (3.5% over its 2%
bound) and is renewed by the release run.
