Derivative C and variant b, standard-cell leakage by group
==========================================================

The ``leakage`` step read derivative C's final layout of release 1.5 (run
release-c1) at 0.0257 mW at TT and variant b's (run release-b5, base and
ECO ``single``) at 0.0333 mW, although C has 2,705 more cells, 4,358 LVT
cells against b's 2,112, and about the same number of SLVT cells (1,619 and
1,595). Run closure-c put this down to the LVT lift reaching only the paths
within 80 ps of the clock. This run takes both figures apart by flavor and
cell group and finds that the explanation is wrong. The measurement is the
timer's own figure, and the sign-off power check agrees with it, but it reads
combinational cells low.

What was run
------------

``scripts/leakage_breakdown.tcl`` reads the same 15 TT Liberty files and
macro views as ``scripts/measure_leakage.tcl`` and the same database, and
sums every instance's leakage at the step's default activity by flavor and
by group (registers, clock tree with its clock gates, hold buffers, repair
and port buffers, logic, spares, and fill, taps and decaps). It fails unless
the groups add up to the step's ``report_power`` figure within 0.1%, and
unless every cell outside fill has a flavor, a Liberty cell and some leakage.
The router ran it as ``make leakage`` runs the step, here for C, where
``$PNR_RUN`` is the router's command of ``tools/tools.mk`` with two threads
and ``$TT_LIBS`` the 15 cell libraries:

.. code-block:: text

   STAGE_INPUT=build/c/backend/vt.odb LEAKAGE_TABLE=build/leak_work/c/instances.tsv \
     $PNR_RUN scripts/leakage_breakdown.tcl
   python3 scripts/leakage_compare.py build/leak_work/c/instances.tsv \
     build/signoff/pingtung_ddc-c/power/instances.tsv $TT_LIBS

It ran on C's ``build/c/backend/vt.odb``, b's ``build/b/backend/vt.odb``
and the ECO's ``build/b/eco_single/eco.odb`` from the release 1.5 build
folders. It also ran on the two layouts ahead of Vt recovery
(``backend/eco.odb`` of each variant, the routing ECO). Note that
``build/b/backend/eco.odb`` is that pre-recovery layout, not the ECO
``single``. ``scripts/leakage_compare.py`` then matched each instance table
against the sign-off power check's ``power/instances.tsv`` of the same
layout, which reads the same 15 cell libraries, and against each cell's
Liberty leakage without a state condition.

.. code-block:: text

   leakage_breakdown: standard cells 0.0257 mW, macros 1.1601 mW, power report 0.0257 mW
   leakage_breakdown: no Liberty cell, 62588 fill, tap and decap cells
   leakage_breakdown: PASS, 0.0257 mW in 49201 standard cells
   leakage_compare: 111798 instances in build/leak_work/c/instances.tsv, 111798 in .../pingtung_ddc-c/power/instances.tsv
   leakage_compare: PASS, 49201 cells, step 0.0257 mW, sign-off 0.0270 mW, Liberty mean 0.0432 mW
   leakage_compare: PASS, 46496 cells, step 0.0333 mW, sign-off 0.0345 mW, Liberty mean 0.0499 mW

The ECO ``single`` reads as b's base to within 0.004 uW, so b stands for
both below.

Figures
-------

Leakage at TT in uW as the step reads it, final layouts:

.. list-table::
   :header-rows: 1

   * - Group
     - C cells
     - C
     - b cells
     - b
     - C minus b
   * - Registers
     - 8,286
     - 6.82
     - 8,284
     - 18.50
     - -11.68
   * - Clock tree and clock gates
     - 881
     - 4.41
     - 858
     - 4.11
     - +0.30
   * - Hold buffers
     - 1,816
     - 0.16
     - 1,083
     - 0.10
     - +0.06
   * - Repair and port buffers
     - 2,092
     - 0.90
     - 1,945
     - 0.50
     - +0.40
   * - Logic
     - 35,477
     - 13.27
     - 33,677
     - 9.97
     - +3.30
   * - Spares
     - 649
     - 0.10
     - 649
     - 0.10
     - 0
   * - Total
     - 49,201
     - 25.65
     - 46,496
     - 33.27
     - -7.62

By flavor, three ways (the step at default activity, sign-off at the
workload's activity, and the Liberty mean of each cell):

.. list-table::
   :header-rows: 1

   * - Flavor
     - C cells
     - C step, sign-off, mean
     - b cells
     - b step, sign-off, mean
   * - RVT
     - 43,224
     - 4.68, 4.91, 6.75
     - 42,789
     - 4.80, 5.01, 6.90
   * - LVT
     - 4,358
     - 8.86, 9.03, 14.26
     - 2,112
     - 5.52, 5.61, 9.30
   * - SLVT
     - 1,619
     - 12.11, 13.09, 22.15
     - 1,595
     - 22.95, 23.85, 33.72
   * - All
     - 49,201
     - 25.65, 27.03, 43.16
     - 46,496
     - 33.27, 34.46, 49.92

Cause
-----

C reads below b because of b's registers. In this kit each flavor leaks
about ten times the one above it, and an SLVT scan flop (SDFHx1 to SDFHx4)
leaks 27 to 62 nW at TT, against 5.1 nW for an SLVT INVx1. Of b's 1,595
SLVT cells, 365 are registers (147 SDFHx4, 113 SDFHx2, 104 SDFHx1, one
SDFHx3), 246 of them the halfbands' ``pair_sum`` registers. They hold
15.55 uW, 47% of b's figure. C has 60 SLVT registers, with 1.79 uW, and its
SLVT cells are mostly inverters, adders and XOR gates.

The registers got there in placement. Variant b's scan-stitched netlist had
74 SLVT registers and none of size x4, and its placed one 482, 194 of them
SDFHx4, since repair took the halfband registers to SLVT and upsized them.
Vt recovery returned 117 of those to RVT.
C's placement lifted cells to LVT ahead of repair, so 7,785 of its
registers were LVT and 98 SLVT after placement, and recovery returned 6,674
of the LVT registers to RVT. Ahead of recovery both layouts had about
24.3 uW in registers, and afterwards C had 6.82 uW and b 18.50 uW.

Every other group reads higher in C, by 4.1 uW in all, 3.3 uW of it in
logic. By flavor, C's extra LVT cells add 3.3 uW (5.0 uW on the Liberty
mean), far short of the 11.7 uW that b's registers carry.

The other candidates were ruled out:

* Database. The step read ``vt.odb`` of each variant, the layout after Vt
  recovery, and the sign-off power check read the same instances and cells,
  one by one.
* Libraries. Every cell of every flavor has its Liberty cell and some
  leakage. Only the 62,588 (C) and 62,144 (b) fill, tap and decap cells have
  none in the kit, so they add nothing, whatever their number.
* Ungrouped cells. The groups add up to the power report's figure.
* Flavor counts. They match the Vt mix step's.
* Activity. The workload's activity raises C by 5.4% and b by 3.6% over the
  step's default, so it does not separate them.

The measurement
---------------

The step's figure is the timer's state-dependent leakage, and it reads
combinational cells at about half their Liberty leakage. The kit lists a
combinational cell's leakage only for the states consistent with its
function, which name the output pin (``A * !Y`` and ``!A * Y`` for INVx1).
The timer multiplies the
probabilities of the pins in a state as if they were independent, so at a
duty of 0.5 the two states of an inverter count a quarter each. A flop's 32
states cover CLK, D, SE, SI and QN in every combination and count in full.
b's INVx1 at RVT reads 28.5 pW on average against the Liberty's 51.2 pW,
its XOR2x2 at SLVT 12.0 nW against 23.7 nW, and its SDFHx4 at SLVT 61.9 nW
against 61.5 nW. The Vt stage's own figures and sign-off's power share this
reading, since they use the same timer.

On the Liberty mean C is 43.2 uW and b 49.9 uW. C still reads below b,
by 6.8 uW (13.5%) instead of 7.6 uW (23%), since its leakage lies more in
logic and b's more in registers. The step reads C 41% low and b 33% low.

Correction
----------

For run closure-c and the README, in place of the LVT explanation:

   C's standard-cell leakage at TT after recovery (0.0257 mW) reads below
   variant b's (0.0333 mW) because of b's registers, not C's logic. Both
   keep about 1,600 SLVT cells, but 365 of b's are scan flops, mostly the
   halfbands' ``pair_sum`` registers that b's placement repair took to
   SLVT and upsized, and they leak 15.5 uW, 47% of b's figure. C's
   placement lifted its registers to LVT ahead of repair, and after Vt
   recovery 60 SLVT registers (1.8 uW) remain. Every other group reads
   4.1 uW higher in C. The figures are the timer's state-dependent
   leakage, which counts combinational cells at about half their Liberty
   leakage. On the Liberty mean C is 0.0432 mW and b 0.0499 mW (run
   leakage-bc).

Checks and what was not done
----------------------------

The breakdown failed, as it must, with the SLVT libraries left out
(``LEAKAGE_FLAVORS="R RVT L LVT"`` on C's layout). The power report then
read 0.0135 mW without complaint, and the breakdown listed 59 SLVT cell
types without a Liberty cell. Note that ``scripts/measure_leakage.tcl`` has
no such check and would have passed at that figure. It also failed on a
missing database. The comparison failed on C's table against b's sign-off
table (59,985 instances only in C's) and with the SLVT Liberty files left
out.

The Liberty mean weighs every listed state alike. No figure weighted by the
workload's state probabilities was made. The step's default activity was
not changed, and ``scripts/measure_leakage.tcl`` and the flow were not
touched. Why b's recovery could not return its SLVT registers was not
examined.
