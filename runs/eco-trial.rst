Metal-only ECO trial on derivative B
====================================

Run eco-trial qualifies the metal-only ECO stage (review R41, R42) on
variant b's final layout of release 1.3, the database after Vt recovery
(``vt.def`` with sha256 ``190c8cc8...``, built from commit cd1f734 and
rebuilt exactly by run release-b3). The trial changes no function.
Five spares take over logic that the base already holds, and part of each
base cell's loads move to the spare. The patch, ``eco/trial/metal.txt``,
names only base cells that synthesis made and reaches their nets by
``net_of``. The trial has no source patch.

.. list-table::
   :header-rows: 1

   * - Spare
     - Takes over
     - Load moved to the spare
     - Slack through the spare, setup and hold (stage)
   * - ``spare_control_00_nand2_0``
     - NAND2 ``u_record._0652_``
     - ``u_record._0654_/A``
     - +317.5 ps, +78.3 ps
   * - ``spare_zoom_18_nor2_0``
     - NOR2 ``..._466_`` of lane 2's in-phase multiplier
     - ``..._473_/A``
     - +301.7 ps, +106.3 ps
   * - ``spare_front_end_06_and2_0``
     - AND2 ``..._554_`` of a mixer product tree
     - ``..._555_/A``
     - +315.0 ps, +116.4 ps
   * - ``spare_zoom_16_flop_0`` (``clk``)
     - register ``u_zoom.lane[2].u_mac.valid_6``, ungated, on the same leaf
       ``clknet_leaf_86_clk``
     - ``u_zoom.lane[2].u_mac._2106_/A``
     - +649.9 ps, +23.7 ps
   * - ``spare_control_00_apbflop_0`` (``pclk``)
     - register ``u_control.u_apb.pwdata_q[29]``, ungated, on the same leaf
       ``clknet_leaf_13_pclk``
     - ``u_control.u_apb._322_/A``
     - +4,526.5 ps, +19.2 ps

Each spare flop kept its clock, scan enable and scan links, so the moved
load joined the net of its ``QN``, which is also its link to the next flop
of its chain. The flops' D pins joined the base registers' D nets through
``net_of``, behind the hold buffer that drives ``pwdata_q[29]``.

Stage
-----

``make VARIANT=b eco-metal ECO=trial`` at 4 threads made 16 connections,
which touched 22 nets. The router rerouted those 22 alone, and its checker
found no marker. The stage took 9 to 16 s in its runs, 11 s on the release
layout, and the GDS about half a minute.

.. code-block:: text

   eco_metal: eco/trial/metal.txt takes 5 spares, makes 3 nets and 16 connections
   eco_metal: before slow worst setup slack 26.8 ps, tns 0.0 ps, hold slack 26.8 ps, tns 0.0 ps
   eco_metal: before fast worst setup slack 242.3 ps, tns 0.0 ps, hold slack 6.5 ps, tns 0.0 ps
   eco_metal: 0 markers after routing
   eco_metal: the same 108649 cells in the same places, fill and taps too
   eco_metal: after slow worst setup slack 26.8 ps, tns 0.0 ps, hold slack 26.8 ps, tns 0.0 ps
   eco_metal: after fast worst setup slack 242.3 ps, tns 0.0 ps, hold slack 6.5 ps, tns 0.0 ps
   eco_metal: done in 11 s

Run again, the stage wrote the same DEF byte for byte. Outside the NETS
section the ECO's DEF equals the base's.

Sign-off
--------

The whole sign-off under ``signoff/pingtung_ddc-eco.toml`` passed, with
``files.synth`` the released synthesis and ``[frozen]`` against the base
``vt.def``. On the release layout it ran with ``--record``, which writes the
trial's figures to ``runs/signoff.csv`` in place of the record check. The
run before it, on the same tree with variant b's earlier 8 ps Vt guard,
passed the record check as well (30 passed).

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pingtung_ddc-b-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in base_layers, pins, pin_order and
outline, with cells_added, cells_removed, cells_resized and cells_moved
all 0 and nets_rerouted 22, at the goal's bound of 22. Equivalence with the
released synthesis proved the next state of 8,345 of 8,345 registers (8,330
on the base, whose spare flops hold a tied D). The rtl check proved 8,345 of
8,396 and rested 51 on 64 random runs of 20,000 cycles: carry registers of every MAC's
multipliers, of the zoom tree and of the envelope's squarer. The base's own
sign-off on the same ``vt.def`` proved all of its 8,330, so the trial's
netlist leaves the proof less complete, although none of those registers is
near a clone.

The "before" column is the sign-off of the base in run release-b3. The
worst paths lie elsewhere, so no figure moved.

.. list-table::
   :header-rows: 1

   * - Slack
     - Base
     - Trial
   * - Setup, func, SS
     - +30.1 ps
     - +30.1 ps
   * - Setup, func, FF
     - +244.2 ps
     - +244.2 ps
   * - Hold, func, SS
     - +26.0 ps
     - +26.0 ps
   * - Hold, func, FF
     - +6.4 ps
     - +6.4 ps
   * - Setup, shift, SS
     - +362.8 ps
     - +362.8 ps
   * - Setup, shift, FF
     - +650.7 ps
     - +650.7 ps
   * - Hold, shift, SS
     - +26.0 ps
     - +26.0 ps
   * - Hold, shift, FF
     - +6.4 ps
     - +6.4 ps

``make VARIANT=b eco-checks ECO=trial`` then ran the scan shift simulation
on the trial's netlist and checked the spares:

.. code-block:: text

   scan_shift_sim: PASS, 1024 bits through 8 chains
   check_spares: 649 of 649 spares intact, 5 taken by a change
   check_spares: PASS, 649 spares intact in build/b/eco_trial/eco.def

Without ``--used``, the same check fails with 11 faults on the five taken
spares.

DRC of the rerouted nets
------------------------

The 22 rerouted nets cross 7 of the die's 238 windows. ``make VARIANT=b
eco-drc ECO=trial`` ran the drc check at seeds 1 to 7, when the last of them
was drawn. On the release layout the seeds drew the same windows as on the
first one, since the trial's wiring is the same.

.. list-table::
   :header-rows: 1

   * - Window
     - Box (um)
     - What crosses it
     - Drawn at seeds
   * - c0r1
     - 0.0, 9.6 to 9.8, 19.1
     - the D and QN nets of ``pwdata_q[29]``
     - 1, 3
   * - c1r0
     - 9.8, 0.0 to 19.7, 9.6
     - the ``pclk`` spare's scan link
     - 4
   * - c1r1
     - 9.8, 9.6 to 19.7, 19.1
     - the NAND2 clone's nets and tie net, the ``pclk`` clone's D and scan
       link
     - 7
   * - c18r2
     - 177.2, 19.1 to 187.1, 28.7
     - the NOR2 clone and its tie net
     - 1, 3, 5, 7
   * - c18r3
     - 177.2, 28.7 to 187.1, 38.3
     - the ``clk`` spare's tie net
     - 1, 2, 4, 5
   * - c18r4
     - 177.2, 38.3 to 187.1, 47.8
     - the ``clk`` clone's D and scan link, its tie net, the base
       register's QN
     - 4, 5, 6
   * - c30r1
     - 295.4, 9.6 to 305.3, 19.1
     - the AND2 clone and its tie net
     - 4

Every seed passed with 0 markers judged, beside 29,578 to 31,252 markers of
the stock rules. The whole sign-off's own draw passed as well.

Faults found on the way
-----------------------

The first whole run failed only on record, since ``runs/signoff.csv`` held no
row for ``pingtung_ddc-b-eco-trial``. The rows were written by a run with
``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``,
and the second whole run above passed against them.

The first DRC procedure stopped after seed 1, because it handed the seed's
folder to ``scripts/drc_windows.py`` and not the ``drc`` folder with the
clips. The script then placed each clip on the grid by the shape count of
every layer, and at seed 3 it could not decide a window mostly over a delay
bank (6,715 shapes in c9r3 against 6,702 in c9r4). A cell that touches a
window comes whole, so a row along its edge splits evenly. The count now
takes M2 to M9 and their vias alone (2,926 against 1,130 there), and at
seeds 1 to 7 the closest call was 776 against 420.

Each new check was seen to fail on a bad input. The stage stopped at the
first bad line of seven broken patches, such as
``unknown statement conect``, ``unknown pin Z of u_record._0654_`` and
``spare_zoom_18_nor2_0 is a nor2, not a nand2``. ``scripts/eco_windows.py``
failed on a cut DEF (``no complete NETS section``) and on the base given
twice (``no net's wiring differs``). ``scripts/drc_windows.py`` failed on a
window outside the grid. A throwaway source patch of a comment in
``rtl/ddc_apb.sv`` was applied to the copy in ``build/b/eco_trial/source``
while ``rtl`` stayed unchanged, and was then removed.

Not checked
-----------

The deck does not print its windows, so each clip is placed on the grid by
its routing shapes. The scan shift simulation checks shift alone. Capture
through the clones rests on gatesim and the equivalence checks, and 51 next
states of the rtl check rest on random cycles, as above. No hand-off
views were built for the trial, which is recorded and not released. A
rebuild of the base layout, such as a change of the Vt guard, needs the ECO
and these checks again.
