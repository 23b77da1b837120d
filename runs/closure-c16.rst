Derivative C, macro clock gating and power (release 1.6)
========================================================

Release 1.6 gates each of derivative C's 14 macro clock pins by the register
that drives the macro's enable pin, and then works the standard-cell power.
Every layout below was built at 8 threads from the synthesis of the gated
sources (``synth.v`` sha256 ``9c758017...``, the same for every run) with
C's release 1.5 settings, plus the change in its row, each in folders of its
own (``make VARIANT=c vt gds BUILD=build/c/flow_gN BACKEND_DIR=build/c/backend_gN``),
and each was signed off in full (``signoff run signoff/pingtung_ddc-c.toml
-D backend=build/c/backend_gN``) unless the row says otherwise. Run g1 was
built from commit 1f723f3's flow, runs g3 and g3r from commit 9111943's with
the leaf buffers at BUFx6f, and run g4 from commit 9111943's. Synthesis of the gated sources gave 43,540 cells
against release 1.5's 44,388, with fewer LVT and SLVT cells (23.4% against
32.0%), and met 800 ps by its own estimate with 3 ps to spare (5 ps in
release 1.5); the 14 new gates moved its choices, and equivalence holds the
netlist to the patched RTL. The placement is the same in every run: +50.6 ps
at SS after repair, 55% by the placer's count (release 1.5: +51.8 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree, after repair
     - Global route, after repair; hold buffers then
     - Sign-off setup, hold
     - Power
   * - g1
     - the gates (commit 0f38ffe), gate, buffer and pin hung one level
       higher (commit 1f723f3)
     - +9.9 ps, hold +10.0 ps
     - +31.2 ps; 1,289 (functional 786, shift 388, macro 115)
     - +19.0 ps, +9.1 ps
     - 64.76 mW
   * - g2
     - leaf buffers to BUFx6f, registers first in Vt recovery, SLVT to LVT
       after it
     - +9.9 ps
     - +37.3 ps
     - not run
     - not run: the walk that found the leaves stopped at clock gates and
       reached 92 of 554
   * - g3
     - g2 with the walk through clock gates: 554 leaf buffers to BUFx6f
     - +19.1 ps, hold +10.0 ps
     - +33.5 ps; 1,287 (789, 386, 112)
     - +19.0 ps, +5.4 ps
     - 63.07 mW
   * - g3r
     - g3's routed layout with release 1.5's Vt recovery (no register
       order, no second pass), power alone
     -
     -
     -
     - 63.17 mW
   * - g4
     - g3 with the leaf buffers at BUFx4f
     - +17.4 ps, hold +10.0 ps
     - +34.1 ps; 1,429 (926, 415, 88)
     - +19.0 ps, +8.3 ps (the stage's)
     - 62.64 mW

Runs g5 to g7 followed CI's flow check of C on run g4's netlist, which failed
twice at scan stitching: the trigger's port register and the inverter after it
lay 17.4 um from ``trig_out`` (the floorplan check allows 15 um), in the far
corner of their 5.4 um box, and an inverter that synthesis named
``u_control.u_cdc_config._289_``, whose input and loads are all the NCO's,
stood beside them in the front-end column, outside the control column of its
name. The check now accepts a cell that stands in the one column whose units
own every cell it shares a net with, and names it (commit 6bcb3c8).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, after repair; hold buffers then
     - Routed, in the Vt stage
     - Outcome
   * - g5
     - the trigger's box at 4 um each way
     - +23.2 ps
     - -4.3 ps
     - the smaller box moved the whole placement; sign-off's adder tree
       from lane 0 -20.6 ps, so not signed off
   * - g6
     - g4's box; the register and inverter drawn within 12 um of the pin
       right after global placement (commit 709a88a)
     - +7.0 ps; 1,893 (functional 1,055, shift 406, macro 429, crossing 3)
     - -0.8 ps
     - the two cells moved the spares and the chains stitched by location;
       sign-off -0.1 ps on ``out_ready`` to ``skid_valid``
   * - g6r
     - g6's routed layout with the Vt stage lifting the cells of every path
       under 3 ps first (commit d54f9a0)
     - as g6
     - +15.0 ps after 6 cells lifted
     - SIGNOFF PASS, but 65 ps of skew at SS and more hold buffers than
       release 1.5
   * - g7
     - g4's global placement, spares and chains, the two cells drawn within
       12 um once the chains are stitched (commit 013e778)
     - +31.7 ps; 1,227 (functional 532, shift 434, macro 261)
     - +47.4 ps, no cell to lift
     - SIGNOFF PASS, 29 checks, the record renewed: setup +19.0 ps, hold
       +4.8 ps, 62.55 mW

Run g7 is the release layout (final DEF sha256 ``de934dc4...``). Its clock report at SS: skew 51.1 ps, mean
insertion 239.5 ps, port registers within 16.4 ps of the mean (8.9 ps at
FF); macro clock pins 34 to 61 ps before the mean, with slews up to 35.6 ps.

Every one of g1, g3 and g4 passed every check of the sign-off command but
``record``, whose figures (power, cell area, wire length) moved from
release 1.5's, and the power step (``scripts/check_power.py``) passed on
each with every macro within 0.005 mW of its expected figure. Run g1's
``drc`` and ``lvs`` read release 1.5's GDS, which ``make vt`` does not
rewrite, and failed on it; g3 and g4 were streamed and pass.

The macro clocks
----------------

Run g1 drew 64.76 mW against release 1.5's 95.68 mW: the 14 clock pins fell
from 47.07 to 16.44 mW as counted (run power-c), and the 14 macro clock
buffers below the gates from 0.325 to 0.112 mW. The clock report gives the
macro pins 36 to 50 ps before the mean register at SS and 22 to 36 ps at FF,
as release 1.5's buffers had them (-38 to -53 ps and -18 to -31 ps), and 41
to 48 ps before the registers that drive or take their pins at SS, with
slews of 26 to 35 ps. Hold buffers after global route fell from 1,816 to
1,289, and those at the macro inputs from 384 to 115.

The standard cells
------------------

Run g1's power by group (``scripts/power_budget.py``): macros 17.68 mW,
fixed macro charges 16.71 mW, registers 11.88 mW, combinational logic
10.28 mW, clock tree buffers 6.59 mW, repair buffers 0.97 mW, hold buffers
0.25 mW, clock gates 0.18 mW. The two largest standard-cell items are the
registers and the logic, whose power is set by their count and activity; a
layout change reaches them only through their flavor and size. The clock
tree is the largest item that the layout sets by itself. The plan's first
candidates turned out small: the hold buffers hold 0.25 mW (0.4%), and the
LVT cells left by the lift are counted in the registers and the logic.

Item 1, the clock tree's leaf buffers. A leaf drives about a dozen flops
within 20 um. The tree builder gives it a BUFx12f, whose internal energy is
about 3.1 pJ a cycle against 1.6 pJ for a BUFx6f and 1.1 pJ for a BUFx4f.
The clock-tree stage now swaps each buffer that drives flops, behind clock
gates too, to the cell named by ``clock_leaf_buffer`` once the tree is
built (C: BUFx4f); the macros' own buffers keep the tree's cell.

.. list-table::
   :header-rows: 1

   * - Clock tree buffers (763 cells)
     - g1, BUFx12f
     - g3r, BUFx6f
     - g4, BUFx4f
   * - Internal
     - 3.549 mW
     - 2.241 mW
     - 1.835 mW
   * - Switching
     - 3.038 mW
     - 2.771 mW
     - 2.715 mW
   * - Total
     - 6.591 mW
     - 5.015 mW
     - 4.553 mW
   * - Clock report at SS: skew, mean insertion, port registers from the
       mean (40 ps window)
     - 37.8 ps, 237.7 ps, 13.7 ps
     - 41.3 ps, 237.7 ps, 17.6 ps (g3, the same tree)
     - 45.2 ps, 241.5 ps, 20.3 ps
   * - Worst clock slew at TT (sign-off, 60 ps bar)
     - 17.9 ps
     - 26.4 ps (g3)
     - 35.5 ps

On run g7, the release layout, the tree's buffers draw 4.53 mW. The tree saved 2.04 mW. The price is skew: with BUFx4f leaves the hold
buffers after global route rose from 1,287 to 1,429 (0.25 to 0.28 mW), and
the port registers spread from 18 to 20 ps of the 40 ps window.

Item 2, the registers' flavor. Vt recovery now tries the registers ahead of
the other cells, since a register's clock pin switches every cycle, and then
tries each SLVT cell that could not reach RVT with its LVT twin. On g3's
routed layout (runs g3r and g3, the same cells and wires):

.. list-table::
   :header-rows: 1

   * - Vt recovery
     - Registers R / L / SL
     - Registers
     - Combinational logic
     - Total
   * - release 1.5's order (g3r)
     - 7,248 / 680 / 409
     - 11.847 mW
     - 10.295 mW
     - 63.170 mW
   * - registers first, then SLVT to LVT (g3)
     - 8,063 / 86 / 188
     - 11.722 mW
     - 10.327 mW
     - 63.071 mW

It returned 815 more registers to RVT and saved 0.125 mW in them, less the
0.032 mW that the logic then kept in faster cells: 0.10 mW. A register's
clock pin costs little more in LVT than in RVT; most of the difference is
leakage, which is microwatts.

Vt recovery on g7: mix SLVT 3.6%, LVT 8.7%, RVT 87.7% (7.4%, 21.9% and
70.7% before); standard-cell leakage at TT from 0.0480 to 0.0250 mW. The
stage's timing against sign-off's and the 16 ps floor on g7's layout are in
run agreement-c16.

C ends at 62.55 mW on the workload (run g7), 34.6% below release 1.5's
95.68 mW, of which the macro clocks gave 30.9 mW and the standard cells
2.2 mW.

Gate faults (run gate-faults)
-----------------------------

Copies of C's patched sources with one gate's enable tied to a constant,
neither committed, through the bench alone (``--only bench``):

.. code-block:: text

   banks' u_write_gate enable tied high: FAIL bench, 0 of 12 runs passed
     ddc_delay_bank.sv:41: Assertion failed in pingtung_ddc_tb.dut.u_zoom.lane[0].u_bank.write_clock_edges
   record u_gate_macro_high enable tied low: FAIL bench, 9 of 12 runs failed
     ddc_record_memory.sv:79: Assertion failed in pingtung_ddc_tb.dut.u_record.u_memory.macro_high_edges

The three runs that pass with the record gate shut never read or write the
upper record half. The four-state reset check first failed on the banks'
and coefficient macros' assertions while their enable registers were still
unknown; the assertions compare with ``===`` since, and the check passes.
