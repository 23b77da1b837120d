Vt recovery
===========

Timing was closed with the synthesis and repair free to use SLVT within its
cap, which left 14.3% SLVT, 13.0% LVT and 72.7% RVT among the 43,550
standard cells of the routed design (run signoff-2). The recovery stage then
swapped LVT and SLVT cells to their RVT twins on the routed database, with
the same footprint and pins, from the most slack down. A batch was undone
whenever setup or hold at SS or FF fell below its margin or a slew or load
limit broke. Cells that drive clock nets (714) were left as they were,
because their delay sets the clock latency and the port-register skew.

The stage times the design on the global routes, because extraction refuses
a layout with shorts. On those estimates the recovered design read up to
27 ps better than sign-off on the envelope's squarers, and a first trial with
a 5 ps setup margin failed sign-off setup by 17.9 ps. The setup margin on
estimates is therefore 35 ps, and 5 ps when sign-off's parasitics are given.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ECO stage)
     - After, estimates (flow)
     - After, sign-off parasitics (trial)
   * - SLVT
     - 14.3%
     - 3.7%
     - 2.9%
   * - LVT
     - 13.0%
     - 4.4%
     - 3.6%
   * - RVT
     - 72.7%
     - 91.9%
     - 93.6%
   * - Standard-cell leakage at TT
     - 0.0704 mW
     - 0.0279 mW (60.4% less)
     - 0.0244 mW (65.4% less)
   * - Cells swapped
     -
     - 8,380
     - 9,107

The flow keeps the estimates' result, since it rebuilds from a clean
checkout without sign-off's parasitics; its figures are those of run
signoff-3. Macro leakage (0.902 mW at TT) is unchanged. The stage compares
the DEF before and after line by line and stops unless only cell flavors
differ, and it was seen to stop on a forced swap (setup -435.5 ps) and on one
cell moved by one site.
