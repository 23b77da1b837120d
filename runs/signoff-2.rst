Second full sign-off
====================

The layout of commit 1209479 was rebuilt from synthesis with the fixes of run
signoff-1, and the whole sign-off command ran with ``--record``. It gave
SIGNOFF FAIL with 25 checks passed and routing, drc and lvs failed.

Global routing first overflowed by one track at two gcells once the port
buffers were in, each at a delay bank's west edge, where about 200 pins leave
on M4 inside the halo. Holding back a tenth of M2 to M4 there, instead of a
quarter, cleared it, and setup after repair rose to +57 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, func, SS
     - +13.8 ps
     - +61.2 ps
   * - Hold slack, FF
     - +4.7 ps
     - +7.2 ps
   * - Port-register skew
     - 20.0 ps
     - 7.5 ps
   * - Clock skew, insertion delay
     - 43.3 ps, 221 ps
     - 34.7 ps, 229 ps
   * - Placed cells
     - 43,763
     - 43,550
   * - Utilization
     - 55.5%
     - 55.6%
   * - Static IR drop
     - 2.07%
     - 2.07%
   * - Power (workload)
     - 73.1 mW
     - 73.7 mW
   * - Router markers
     - 674
     - 688
   * - DRC markers beyond a stock block's
     - 2
     - 5
   * - LVS shorts
     - 2
     - 3
   * - Checks failed
     - 7
     - 3

Remaining failures
------------------

About 670 of the router markers lie along the bottom edge of the rotated
coefficient macro (``Short/M4`` 438, ``Metal_Spacing/M4`` 172,
``Corner_Spacing/M4`` 55), one or more at each of its pins. The cause is
given in runs/route-1.rst and the review table (R17), and no router setting
removes it, as a separate study on a small test case showed: a fixed via on
each pin, the best of those tries, left one wrong-way marker per pin.

The other 18 markers, the 5 DRC markers (``M4.S.2``, ``V4.S.1-2-3``,
``V0.M1.AUX.3``) and the 3 LVS shorts on M6 are the detailed router's
residual faults, most at the west pin faces of delay banks 0 and 1 (x = 78.4
and 112.1 um).

Not run: no check was skipped by choice; frozen, antenna, rebuilt, levels
and faults have nothing to judge in this configuration.
