Derivative C's power before macro clock gating
==============================================

Derivative C draws 95.68 mW on the workload at TT in release 1.5 (run
release-c1, commit e09b32b). This run takes that figure apart, counts each
macro's accesses in the workload, and sets the power that each macro instance
must show once its clock pins are gated by their enable registers. It is the
"before" column of release 1.6. No layout was built.

The inputs are release-c1's sign-off folder, its final DEF and C's locked
limits. The access counts first came from a build of the bench with the
sign-off command's own simulator flags (two-state, random initial values,
seed 1) and ``tests/macro_access_probe.sv`` bound into the three memory
wrappers, so that the run is sign-off's workload run edge for edge. ``make
macro-accesses`` now runs the same bench and probe in the team's simulator
(tools/README.rst), which gives the same 14 counts and 9,339 cycles, and
the expected table came out the same but for its header line:

.. code-block:: text

   RELEASE=/var/cache/pingtung_ddc/rel15_c
   RESULT=$RELEASE/build/signoff/pingtung_ddc-c
   python3 scripts/power_budget.py $RELEASE/build/c/backend/vt.def $RESULT/power/instances.tsv \
     $RESULT/report.json signoff/pingtung_ddc-c.limits.toml --design designs/c.json
   make VARIANT=c macro-accesses MACRO_ACCESS_BEFORE=$RESULT MACRO_ACCESS_DEF=$RELEASE/build/c/backend/vt.def
   python3 scripts/check_power.py --report $RESULT/report.json --instances $RESULT/power/instances.tsv

Budget
------

Clock-tree cells are the cells that drive a clock net. The fixed charges are
the limits' ``macro_mw`` (5 x 2.23 mW and 4 x 1.39 mW), which the sign-off
command adds to the sum of ``instances.tsv`` (78.97 mW). The groups and the
units each sum to the report's power_mw with no difference in the fourth
decimal.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Macros
     - 9
     - 47.097
     - 0.053
     - 1.160
     - 48.311
   * - Fixed macro charges
     - 9
     -
     -
     -
     - 16.710
   * - Clock tree buffers
     - 773
     - 3.510
     - 3.064
     - 0.004
     - 6.578
   * - Macro clock buffers
     - 14
     - 0.106
     - 0.218
     - 0.000
     - 0.325
   * - Clock gates
     - 94
     - 0.098
     - 0.063
     - 0.000
     - 0.161
   * - Registers
     - 8,286
     - 10.045
     - 1.761
     - 0.007
     - 11.813
   * - Hold buffers
     - 1,816
     - 0.185
     - 0.072
     - 0.000
     - 0.257
   * - Repair buffers (``rebuffer``, ``load_slew``, ``remap``)
     - 2,351
     - 0.167
     - 0.951
     - 0.002
     - 1.119
   * - Port buffers
     - 176
     - 0.024
     - 0.019
     - 0.000
     - 0.043
   * - Combinational logic
     - 35,042
     - 4.273
     - 6.004
     - 0.014
     - 10.291
   * - Spares
     - 649
     - 0.072
     - 0.000
     - 0.000
     - 0.072
   * - Fill and taps
     - 62,588
     - 0
     - 0
     - 0
     - 0
   * - Sum
     -
     - 65.578
     - 12.205
     - 1.187
     - 95.680

.. list-table:: Power by unit, mW, fixed charges included with their macros
   :header-rows: 1

   * - Unit
     - Cells
     - Leakage
     - Total
   * - ``u_zoom``
     - 19,363
     - 0.908
     - 66.000 (13.930 fixed)
   * - ``u_front_end``
     - 17,786
     - 0.011
     - 10.378
   * - ``u_record``
     - 582
     - 0.258
     - 9.828 (2.780 fixed)
   * - ``u_envelope``
     - 2,744
     - 0.003
     - 0.643
   * - ``u_control``
     - 2,552
     - 0.000
     - 0.158
   * - ``u_stream``
     - 294
     - 0.000
     - 0.153
   * - The rest (tree, repair, hold, ports, spares, fill)
     - 68,477
     - 0.006
     - 8.520

Every macro clock pin takes 3.362 mW, the Liberty's 1.345 pJ at each of
18,678 edges in 7,471.414 ns. That is all of a macro's internal power but
0.004 mW on a bank and less on the others. The other pins add 0.001 to
0.005 mW of internal and switching power on a bank or record macro, and
0.024 mW (read data switching) on a coefficient macro. Each macro also leaks
0.129 mW, as its Liberty states, which is 98% of the design's leakage. These
figures rest on the kit's typical-only macro views, so they are estimates.

Macro accesses in the workload
------------------------------

The run of ``+test=workload`` passed and gave 9,339 clk cycles, ending at
7,471.414 ns, exactly sign-off's workload_ns. Every count agrees with the duty
of the enable pin in sign-off's activity times the cycles within 0.01 edge,
and no edge fell in shift. The expected power of an instance is its enabled
edges times 2.69 pJ (rise and fall) over the window, plus its other pins as
measured in release 1.5, plus its Liberty leakage.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock pins
     - Enabled edges of 9,339
     - Release 1.5 (mW)
     - Expected gated (mW)
   * - ``u_zoom.lane[0].u_bank.u_macro``
     - ``wclk``, ``rclk``
     - 1,200 and 4,800
     - 6.859
     - 2.294
   * - ``u_zoom.lane[1].u_bank.u_macro``
     - ``wclk``, ``rclk``
     - 1,200 and 4,798
     - 6.859
     - 2.294
   * - ``u_zoom.lane[2].u_bank.u_macro``
     - ``wclk``, ``rclk``
     - 1,200 and 4,796
     - 6.859
     - 2.293
   * - ``u_zoom.lane[3].u_bank.u_macro``
     - ``wclk``, ``rclk``
     - 1,200 and 4,794
     - 6.859
     - 2.292
   * - ``u_zoom.lane[4].u_bank.u_macro``
     - ``wclk``, ``rclk``
     - 1,200 and 4,792
     - 6.859
     - 2.291
   * - ``u_zoom.u_coef_memory.u_macro_low``
     - ``clk``
     - 7,427
     - 3.515
     - 2.826
   * - ``u_zoom.u_coef_memory.u_macro_high``
     - ``clk``
     - 7,427
     - 3.516
     - 2.827
   * - ``u_record.u_memory.u_low``
     - ``clk``
     - 517
     - 3.494
     - 0.318
   * - ``u_record.u_memory.u_high``
     - ``clk``
     - 311
     - 3.493
     - 0.242

The 14 clock pins fall from 47.07 to 16.44 mW, a saving of 30.63 mW, so the
design is expected at 65.05 mW against 95.68 mW, at the low end of the 65 to
69 mW planned for release 1.6. Two smaller terms are left out of that figure.
The 14 macro clock buffers (0.325 mW) sit below the gates and should fall to
about 0.11 mW with their pins' edges, and the 14 new gates should add about
0.02 mW (the 94 existing gates average 0.0017 mW). With both, C would be near
64.9 mW. Each figure keeps the 16.71 mW of fixed charges, which no gating
moves.

The expected figures are in ``signoff/pingtung_ddc-c.power.tsv``, written by
``scripts/macro_accesses.py``. Its tolerance is 0.05 mW on every instance. That
is twice the largest signal-pin power of a macro (0.024 mW), plus one edge on
each clock pin (0.0007 mW), rounded up. One gate left open adds at least
0.688 mW (a coefficient macro's 1,912 idle edges). A bank ``rclk`` adds
1.63 mW, a bank ``wclk`` 2.93 mW and a record macro 3.18 to 3.25 mW.

The power step
--------------

``scripts/check_power.py`` fails when power_mw is over 72 mW, when any macro
instance is outside its expected figure and tolerance, or when the report,
a macro row or a table line is missing or unreadable. It was fed three
results:

.. list-table::
   :header-rows: 1

   * - Input
     - Printed
   * - release-c1's report and ``instances.tsv``
     - ``power: FAIL, 95.68 mW (at most 72.0), 0 of 9 macro instances within
       their expected power``, every macro over by 0.688 to 4.568 mW
   * - a copy with each macro's total set to its expected figure and
       power_mw lowered to match (65.046 mW)
     - ``power: PASS, 65.05 mW (at most 72.0), 9 of 9 macro instances within
       their expected power``
   * - the same copy with ``u_zoom.u_coef_memory.u_macro_low`` raised by
       0.7 mW (65.746 mW)
     - ``u_zoom.u_coef_memory.u_macro_low measured 3.5264 mW, expected
       2.8264 mW, difference +0.7000 mW, tolerance 0.05 mW: FAIL`` and
       ``power: FAIL, 65.75 mW (at most 72.0), 8 of 9 macro instances within
       their expected power``, with the total passing

The check also failed, as it should, on copies with a macro row removed from
``instances.tsv``, a row made unreadable, workload_ns removed from the report
and a row removed from the expected table.

Notes
-----

The macros' bus pins (addresses, write data, masks) carry 0.013 pJ an edge in
the Liberty, but the sign-off power figures charge none of it. The internal
power of a macro beyond its clock pins equals the toggles of its scalar
enable pins alone (``wen_in`` and ``ren_in`` on a bank, ``ce_in`` and
``we_in`` on the others) at 0.013 pJ. The same holds before and after the
gating, so the expected figures take the measured other-pin power as it is.

This run built no layout. The power step became the ``power-budget`` step of
C's ``make signoff``; on the gated layouts of runs g1, g3 and g4 it passed
with every macro instance within 0.005 mW of its expected figure (run record
closure-c16).
