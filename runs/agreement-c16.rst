Derivative C release 1.6, the flow's timing against sign-off's
==============================================================

Release 1.6 gates C's macro clocks, builds C's clock leaves from
``BUFx4f_ASAP7_75t_L`` and changes the order of Vt recovery. Registers go
back to RVT first, and the SLVT cells that stay then try LVT. The 3 ps guard
over the 16 ps floor was measured on release 1.5's layout (run
agreement-c), so the comparison and the floor check were repeated on the
release 1.6 candidate, run g4, built with ``BUILD=build/c/flow_g4
BACKEND_DIR=build/c/backend_g4``. Run g4 is run g3's flow with 548 leaf
buffers at ``BUFx4f`` instead of ``BUFx6f``. Nothing was rebuilt for this
run (agreement-c16). The two layouts that it read have these hashes:

.. code-block:: text

   e4c2ce767a6161e35e3971d54129e9aeb9f1754a624a4064b2b5665fabd00f01  build/c/backend_g4/eco.def
   7fb9c5336299aa5fb221dcdff2db1bbbd21f66bdce0680ff51141f9b6a2ed75b  build/c/backend_g4/vt.def

The stage reads ``eco_rcx.spef``, and sign-off's SPEF of the final layout
holds the same parasitics. The two files differ only in the date and in
the cell names of the ``*I`` lines of the 8,291 cells that changed flavor.

Commands
--------

Sign-off timed the ECO stage's DEF from a folder that holds a copy of it as
``vt.def``. The full sign-off run of the final layout was already in
``build/c/signoff_g4``. The stage's timing was listed by the router, shown
as ``<router>`` below (the command ``PNR_RUN`` of ``tools/tools.mk``, on 4
threads), with the stage's database after recovery and sign-off's SPEF read
ahead of the constraints and again after them.

.. code-block:: text

   cp build/c/backend_g4/eco.def build/c/agree16_g4/eco_as_final/vt.def
   signoff run signoff/pingtung_ddc-c.toml -D backend=build/c/agree16_g4/eco_as_final --only slack \
     --out build/c/agree16_g4/signoff_eco -j 4

   STAGE_INPUT=build/c/backend_g4/vt.odb ENDPOINT_SPEF=build/c/signoff_g4/parasitics/SS.spef \
     ENDPOINT_SPEF_FIRST=1 ENDPOINT_CEILING_PS=200 ENDPOINT_FILE=build/c/agree16_g4/flow_vt.tsv \
     FLOW_SDC=constraints/pingtung_ddc-c.func.sdc FLOW_BUILD=build/c/flow_g4 FLOW_TOP=pingtung_ddc \
     FLOW_VARIANT=c ROUTE_THREADS=4 <router> scripts/stage_endpoint_slack.tcl

   python3 scripts/endpoint_agreement.py build/c/signoff_g4/timing/func/SS/sta.tsv build/c/agree16_g4/flow_vt.tsv
   python3 scripts/check_vt_floor.py build/c/agree16_g4/signoff_eco/timing/func/SS/sta.tsv \
     build/c/signoff_g4/timing/func/SS/sta.tsv --floor 16 --stage build/c/agree16_g4/flow_vt.tsv --guard 3

Agreement
---------

.. code-block:: text

   endpoint_slack: 4316 endpoints under 200 ps at SS in build/c/agree16_g4/flow_vt.tsv
   agreement: 1792 endpoints under 60.0 ps compared, 0 in one table only
   agreement: flow minus sign-off from -15.97 to +0.25 ps, mean -0.75 ps
   agreement: within 0.5 ps 1432, within 1 ps 1604, within 3 ps 1677, over 3 ps 115
   agreement:    -15.97 ps  u_zoom.lane[3].u_mac.carry_q_5[8]$_DFF_P_/D  (flow 51.08, sign-off 67.06)
   agreement:    -15.97 ps  u_zoom.lane[3].u_mac.sum_q_5[7]$_DFF_P_/D  (flow 48.22, sign-off 64.19)
   agreement:    -13.97 ps  u_envelope.below_rearm$_DFF_P_/D  (flow 21.85, sign-off 35.82)
   agreement:    -13.86 ps  u_record.post_left[8]$_SDFFE_PP0P_/D  (flow 30.03, sign-off 43.89)
   agreement:     +0.24 ps  u_zoom.lane[2].u_mac.accumulator_i[46]$_DFF_P_/D  (flow 29.09, sign-off 28.85)
   agreement:     +0.25 ps  u_zoom.lane[2].u_mac.accumulator_i[45]$_DFF_P_/D  (flow 45.87, sign-off 45.62)
   agreement: FAIL, 115 endpoints differ by more than 3.0 ps, 0 unmatched

.. list-table::
   :header-rows: 1

   * - Flow minus sign-off, endpoints under 60 ps
     - Release 1.5 (run c-6)
     - Release 1.6 (run g4)
   * - Endpoints compared
     - 1,671
     - 1,792
   * - Range
     - -23.87 to +2.02 ps
     - -15.97 to +0.25 ps
   * - Mean
     - -0.60 ps
     - -0.75 ps
   * - Within 0.5, 1 and 3 ps
     - 1,262, 1,477, 1,572
     - 1,432, 1,604, 1,677
   * - Over 3 ps
     - 99, all on the slow side
     - 115, all on the slow side
   * - Largest reading above sign-off
     - +2.02 ps at ``u_stream.out_i[0]``
     - +0.25 ps at ``u_zoom.lane[2].u_mac.accumulator_i[45]``

Run g3, with ``BUFx6f`` leaves, gave 1,560 endpoints from -19.75 to
+0.24 ps, 232 of them over 3 ps, and kept 3.02 ps over the floor.

No endpoint reads above sign-off by more than the 3 ps guard. The largest
such reading is +0.25 ps, both under 60 ps and over all 4,316 endpoints of
the stage's table.

Every endpoint over 3 ps reads low, so it costs recovery but never a miss.
It is the router's timer again (cause 3 of run agreement-c). OpenSTA, run by
openroad on the same DEF, SPEF and constraints, gives sign-off's slack
exactly at ``carry_q_5[8]``, ``below_rearm`` and ``post_left[8]`` (67.06,
35.82 and 43.89 ps). On each path the router reads one multi-input cell much slower than OpenSTA:
``AO32x1_ASAP7_75t_R`` in lane 3's multiplier 84.5 against 68.6 ps,
``u_envelope._2631_`` (``OA332x1_ASAP7_75t_L``) 58.2 against 48.9 ps and an
``AO332x1_ASAP7_75t_R`` in the record unit 87.4 against 73.9 ps. The Vt mix
at the end is as on run g3 (RVT 88.1%), and why the count over 3 ps halved
was not traced.

The floor
---------

Sign-off's worst setup at SS is +29.3 ps on the ECO stage's DEF and
+19.0 ps on the final one. No endpoint started under the stage's 19 ps
floor, so the floor of every endpoint is 16 ps.

.. code-block:: text

   vt_floor: 17729 endpoints before, 17729 after, floor 16.0 ps
   vt_floor: u_front_end.u_nco.lane_offset[119]$_DFF_P_/D from 72.13 to 19.02 ps, +3.02 ps to its floor
   vt_floor: u_front_end.u_second_halfband.g_rail[1].g_output[0].u_tree.g_bit[10].g_sum.stored$_DFF_P_/D from 61.68 to 19.04 ps, +3.04 ps to its floor
   vt_floor: u_front_end.u_second_halfband.g_rail[0].g_output[0].u_tree.g_bit[10].g_sum.stored$_DFF_P_/D from 71.38 to 19.04 ps, +3.04 ps to its floor
   vt_floor: 4316 of 4316 endpoints of the stage's timing compared; the stage reads at most +0.25 ps against sign-off, at u_zoom.lane[2].u_mac.accumulator_i[45]$_DFF_P_/D (45.87 against 45.62 ps)
   vt_floor: PASS, every endpoint at or above the smaller of its slack before and 16.0 ps

The closest endpoints end 3.02 ps above the floor, where the stage stopped
at its own 19.0 ps. On release 1.5's layout the closest kept 1.30 ps.

The check now reads sign-off's output setup lines too. It holds all 68
output ports to the floor (the 34 on ``clk`` and the register interface's
34 on ``pclk``) and compares the stage's 34 ``clk`` ports (``out_i``,
``out_q``, ``out_valid``, ``trig_out``) with sign-off's. The closest port
is ``trig_out``, from 140.3 to 123.7 ps. The stage reads the ports 17.6 to
27.3 ps below sign-off.

The check was seen to fail on this data. With ``--guard 0.2`` it stops with
"the stage reads more than its guard of 0.2 ps above sign-off", and with
``--floor 19.1`` it finds 9 endpoints under their floor. A copy of the
final table with ``trig_out`` set to 10 ps fails with "trig_out from 140.32
to 10.00 ps, -6.00 ps to its floor".

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Worst hold at FF, func
     - Sign-off
     - The stage
   * - ECO stage's DEF
     - +8.31 ps
     - +8.3 ps
   * - Final layout
     - +8.29 ps
     - +8.3 ps

On the final layout both name ``u_zoom.lane[2].u_mac.partial_i[36]$_DFF_P_/SI``,
fed by ``u_zoom.lane[2].u_bank.read_enable``. Hold was also listed endpoint
by endpoint on the final layout, by a copy of ``stage_endpoint_slack.tcl``
set to hold at FF that was run in the build folder and is not kept. Of
13,312 endpoints under 60 ps in both tables, the 86 under 15 ps agree within
0.07 ps. The 41 endpoints that the stage reads more than 1 ps above
sign-off, up to +10.53 ps at ``u_envelope.square_sum[4]`` (57.91 against
47.38 ps), all keep at least 37.7 ps of hold, and 36 of them are MAC
registers.

Conclusion
----------

The 3 ps guard is still adequate on run g4's layout. The stage reads at most
0.25 ps above sign-off at setup, output ports included, and every endpoint
keeps at least 3.02 ps over the 16 ps floor. The guard stays as it is.

Not checked here: setup at FF and TT and the shift mode endpoint by
endpoint. The comparison fails by design on the 115 slow-side endpoints and
is a record, not a step of ``make signoff``. The full sign-off run in
``build/c/signoff_g4`` passed its slack check (36 of 36) and ended
``SIGNOFF FAIL`` on its record check alone, where cell area, power and wire
length differ from release 1.5's recorded figures. This run does not judge
that.
