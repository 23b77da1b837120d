Derivative C, closure at 800 ps
===============================

Derivative C is variant b's release 1.4 function at 800 ps in variant b's
die. The re-timing of variant b's release layout at 800 ps (run
retime-b800) asked 49 to 64 ps of every register group and of the
``out_ready`` paths. Six layouts of variant c followed, each built at 8
threads and judged at placement or global route before it was routed. Runs
c-1 to c-5 were built from the tree between commits 308d5d8 and 2ce3bb8, run
c-6 from commit 2ce3bb8's flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement (ideal clocks)
     - After the tree
     - Global route, after repair
     - Routed
     - Outcome
   * - c-1
     - the flow of variant b with C's constraints, synthesis at 800 ps, C's
       own column widths
     - +27.9 ps
     - +10.2 ps
     - +10.2 ps
     - +2.5 ps (estimated)
     - 7 router markers at the pin faces of banks 0 and 1; the routing ECO
       left 16 nets with markers, so nothing was extracted
   * - c-2
     - variant b's column edges, so variant b's macro places
     - +24.0 ps
     - +6.1 ps
     - overflow
     -
     - one track over on M6 at bank 0's west edge
   * - c-3
     - RVT cells within 80 ps of the clock swapped to LVT before repair
     - +14.4 ps
     - +15.6 ps
     - +12.2 ps
     -
     - routes, but repair stops near its own 8 to 12 ps aim
   * - c-4
     - repair aims 30 ps past the period in placement, after the tree and at
       global route
     - +51.8 ps
     - +21.6 ps
     - overflow
     -
     - one track over on M6 at bank 0's west edge again
   * - c-5
     - no tracks held back on M5 to M7; the routing ECO routes the nets with
       markers alone before their neighbours
     - +51.8 ps
     - +21.6 ps
     - +39.4 ps
     - +33.9 ps
     - 12 markers after routing, all cleared by the first ECO round; Vt
       recovery on the router's extraction; sign-off 29 passed, only the
       record missing, setup +27.6 ps
   * - c-6
     - the Vt stage on OpenRCX parasitics read ahead of the constraints, 3 ps
       guard (run agreement-c)
     - +51.8 ps
     - +21.6 ps
     - +39.4 ps
     - +37.5 ps (OpenRCX)
     - SIGNOFF PASS, 29 passed, setup +17.3 ps, hold +7.7 ps

The bank face
-------------

In variant b the global route's tightest area was already bank 0's west
edge (120% of what detailed routing can fill), and C's netlist took it to
122 to 123%. The overflowing gcell straddles the bank's edge. Over the bank,
horizontal wires have only M6, nine tracks a gcell, which the tenth held
back on M5 to M7 cuts to eight, and the nets there cross the zoom column
(coefficient write data from ``u_access``, sample broadcasts to the lanes).
A region adjustment over the bank cut that region's capacity to one track
instead, so variant c holds back no tracks on M5 to M7 at all; they reach no
cell pins and were under a third used.

The detailed router then left 12 markers at the pin faces of banks 0, 2 and
4 (M4 end-of-line and spacing against the macro's own VDD and VSS shapes).
Variant b had 14 there, which its routing ECO cleared. In C, the ECO's rounds
with 1.5, 3.0 and 4.5 um of neighbours spread them to 30 nets. Trials of the
ECO at 4 threads on run c-5's routed database showed that routing the five
marker nets alone cleared every marker in one round, where six rounds of
1.5 um, or of 1.5 and 3.0 um in turn, still left 11 and 5 nets. Variant c's rounds are
therefore 0, 1.5 and 3.0 um.

.. code-block:: text

   route: 12 violations after fill
   eco: round 1, 5 nets with markers, 5 with their neighbours
   eco: markers left on 0 nets

Final layout (run c-6)
----------------------

.. code-block:: text

   synth: Vt mix RVT 67.9%, LVT 23.1%, SLVT 8.9% of 44388 cells
   flow: die 334.800 x 66.960 um, core 330.480 x 62.640 um, 232 rows, 54.2% planned utilization
   flow: 11256 cells under 80.0 ps of setup slack swapped from R to L
   flow: after repair, worst setup slack 51.8 ps, total 0.0 ps
   route: after repair slow worst setup slack 39.4 ps, tns 0.0 ps, hold slack 25.7 ps
   vt: routed mix of 49201 cells: SLVT 3501 (7.1%), LVT 20967 (42.6%), RVT 24733 (50.3%)
   vt: 18491 cells swapped to RVT in 10727 batches, 5112 given up
   vt: recovered mix of 49201 cells: SLVT 1619 (3.3%), LVT 4358 (8.9%), RVT 43224 (87.9%)
   vt: leakage at TT from 0.0611 to 0.0257 mW, 58.0% less
   SIGNOFF PASS pingtung_ddc-c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant b, release 1.4
     - Derivative C, run c-6
   * - Synthesized cells, area with macros
     - 42,430, 10,259 um2
     - 44,388, 10,430 um2
   * - Utilization at the floorplan, placed, final
     - 53.4%, 55.1%, 56.1%
     - 54.2%, 55.2%, 57.0%
   * - Setup at SS, hold at FF (sign-off)
     - +30.8 ps, +6.4 ps
     - +17.3 ps, +7.7 ps
   * - Port registers from the mean arrival, SS and FF
     - within 44 ps
     - 6.7 ps and 5.3 ps, limit 40 ps
   * - Hold buffers after global route (functional, shift, macro)
     - 1,083 (macro 243)
     - 1,816 (978, 454, 384)
   * - Vt mix at the end, SLVT and RVT
     - 3.4%, 92.0%
     - 3.3%, 87.9%
   * - Standard-cell leakage at TT, before and after recovery
     - 0.0507, 0.0333 mW
     - 0.0611, 0.0257 mW
   * - Power on the workload, static IR drop VDD and VSS
     - 86.6 mW, 1.91% and 1.96%
     - 95.7 mW, 2.12% and 2.18%

Every register group ends at the recovery's floor. On sign-off's parasitics
the ``out_ready`` paths keep +19.1 ps and the register groups +18.7 to
+25.6 ps, the ports +72.8 ps (``scripts/path_groups.tcl``). The faster cells
took 733 more hold buffers than variant b's, most on functional paths and at
the macro inputs (``make VARIANT=c hold-classes-groute``). Leakage at TT
ended below variant b's (0.0257 against 0.0333 mW) because of variant b's
registers, not C's logic (run leakage-bc, correcting this record's first
explanation, which put it down to where the lift went). Both layouts keep
about 1,600 SLVT cells, but 365 of b's are scan flops that b's placement
repair took to SLVT, and they hold 15.5 uW, 47% of b's figure; C lifted its
registers to LVT ahead of repair, and 60 SLVT registers (1.8 uW) remain.
Every other group reads 4.1 uW higher in C. The figures are the timer's
state-dependent leakage, which counts combinational cells at about half
their Liberty leakage; on the Liberty mean C is 0.0432 mW and b 0.0499 mW.

Of the plan's levers, only the Vt mix and repair were used: the ``out_ready``
loads, useful skew and the floorplan were not changed, since no path asked
for them. Scan shift (1,024 bits through 8 chains), the spare check (649
intact), the reset check, the clock report and the hand-off models (within
1.67 ps of flat timing) passed on this layout.
