Derivative C release 1.6, the flow's timing against sign-off's
==============================================================

Release 1.6 gates C's macro clocks, builds C's clock leaves from
``BUFx4f_ASAP7_75t_L`` and changes the order of Vt recovery. Registers go
back to RVT first, and the SLVT cells that stay then try LVT. The 3 ps guard
over the 16 ps floor was measured on release 1.5's layout (run
agreement-c), so the comparison and the floor check were repeated on the
release 1.6 layout, run g7 (rebuilt byte for byte by run release-c3), built with ``BUILD=build/c/flow_g7
BACKEND_DIR=build/c/backend_g7``. Global placement, the spares and the
stitched chains of run g7 are run g4's. Once the chains are stitched, the
trigger's port register and the inverter after it are placed within 12 um
of ``trig_out`` (``port_chain_reach``). The Vt stage found no path under
3 ps on the routed layout (worst setup +47.4 ps at SS), so it lifted no
cell, and no endpoint started under its 19 ps floor. Nothing was rebuilt
for this run (agreement-c16). The two layouts that it read have these
hashes:

.. code-block:: text

   c8d03a939bd9e193e85aa6c7268669f1ff63b2eac76091c10bd04e06389724bc  build/c/backend_g7/eco.def
   de934dc487a50207a1e699f51a8856032f1a2714c235433a4daa7a49709123f2  build/c/backend_g7/vt.def

The stage reads ``eco_rcx.spef``, and sign-off's SPEF of the final layout
holds the same parasitics. The two files differ only in the date and in
the cell names of the ``*I`` lines of the 8,603 cells that changed flavor.

Commands
--------

Sign-off timed the ECO stage's DEF from a folder that holds a copy of it as
``vt.def``. The full sign-off run of the final layout is in
``build/c/signoff_g7``. The Vt stage loads the SS, FF and TT corners, and
``stage_endpoint_slack.tcl`` loads SS and FF only. The stage's timing was
therefore listed by a copy of the script that also loads TT
(``build/c/agree16_g7/scratch/stage_typical.tcl``), and by the script
itself for comparison. Both were run by the router, shown as ``<router>``
below (the command ``PNR_RUN`` of ``tools/tools.mk``, on 4 threads), with
the stage's database after recovery and sign-off's SPEF read ahead of the
constraints and again after them. On run g7 the two tables are identical,
byte for byte.

.. code-block:: text

   cp build/c/backend_g7/eco.def build/c/agree16_g7/eco_as_final/vt.def
   signoff run signoff/pingtung_ddc-c.toml -D backend=build/c/agree16_g7/eco_as_final --only slack \
     --out build/c/agree16_g7/signoff_eco -j 4

   STAGE_INPUT=build/c/backend_g7/vt.odb ENDPOINT_SPEF=build/c/signoff_g7/parasitics/SS.spef \
     ENDPOINT_SPEF_FIRST=1 ENDPOINT_CEILING_PS=200 ENDPOINT_FILE=build/c/agree16_g7/flow_vt_tt.tsv \
     FLOW_SDC=constraints/pingtung_ddc-c.func.sdc FLOW_BUILD=build/c/flow_g7 FLOW_TOP=pingtung_ddc \
     FLOW_VARIANT=c ROUTE_THREADS=4 <router> build/c/agree16_g7/scratch/stage_typical.tcl
   (the same with ENDPOINT_FILE=build/c/agree16_g7/flow_vt.tsv and scripts/stage_endpoint_slack.tcl)

   python3 scripts/endpoint_agreement.py build/c/signoff_g7/timing/func/SS/sta.tsv build/c/agree16_g7/flow_vt_tt.tsv
   python3 scripts/check_vt_floor.py build/c/agree16_g7/signoff_eco/timing/func/SS/sta.tsv \
     build/c/signoff_g7/timing/func/SS/sta.tsv --floor 16 --stage build/c/agree16_g7/flow_vt_tt.tsv --guard 3

Agreement
---------

.. code-block:: text

   endpoint_slack: 4067 endpoints under 200 ps at SS in build/c/agree16_g7/flow_vt_tt.tsv
   agreement: 1589 endpoints under 60.0 ps compared, 0 in one table only
   agreement: flow minus sign-off from -16.55 to +0.22 ps, mean -0.84 ps
   agreement: within 0.5 ps 1168, within 1 ps 1354, within 3 ps 1443, over 3 ps 146
   agreement:    -16.55 ps  u_front_end.u_nco.out_cosine[23]$_DFF_P_/D  (flow 21.07, sign-off 37.63)
   agreement:    -14.02 ps  u_zoom.lane[1].u_mac.double_q_4[5]$_DFF_P_/D  (flow 37.66, sign-off 51.68)
   agreement:     +0.22 ps  u_zoom.lane[1].u_mac.double_q_4[6]$_DFF_P_/D  (flow 36.76, sign-off 36.54)
   agreement:     +0.22 ps  u_zoom.lane[1].u_mac.double_q_4[1]$_DFF_P_/D  (flow 40.13, sign-off 39.91)
   agreement: FAIL, 146 endpoints differ by more than 3.0 ps, 0 unmatched

.. list-table::
   :header-rows: 1

   * - Flow minus sign-off, endpoints under 60 ps
     - Release 1.5 (run c-6)
     - Release 1.6 (run g7)
   * - Endpoints compared
     - 1,671
     - 1,589
   * - Range
     - -23.87 to +2.02 ps
     - -16.55 to +0.22 ps
   * - Mean
     - -0.60 ps
     - -0.84 ps
   * - Within 0.5, 1 and 3 ps
     - 1,262, 1,477, 1,572
     - 1,168, 1,354, 1,443
   * - Over 3 ps
     - 99, all on the slow side
     - 146, all on the slow side
   * - Largest reading above sign-off
     - +2.02 ps at ``u_stream.out_i[0]``
     - +0.22 ps at ``u_zoom.lane[1].u_mac.double_q_4[1]``

The earlier candidates compare as follows. Run g4 gave 1,792 endpoints from
-15.97 to +0.25 ps, 115 of them over 3 ps, and kept 3.02 ps over the floor.
Run g6r gave 1,697 endpoints from -18.91 to +0.88 ps, 211 of them over 3 ps,
and kept 3.03 ps over the floor for the endpoints that started above 19 ps.

No endpoint reads above sign-off by more than the 3 ps guard. The largest
such reading is +0.22 ps under 60 ps and +0.24 ps over all 4,067 endpoints
of the stage's table (``u_zoom.lane[1].u_mac.double_q_4[0]``, 83.44 against
83.21 ps). The 68 endpoints whose worst path starts at ``out_ready``, which
read up to 0.89 ps high on run g6r, read at most 0.09 ps high. The closest
of them, ``u_stream.skid_q[11]``, reads 19.41 against 20.00 ps.

Every endpoint over 3 ps reads low, so it costs recovery but never a miss.
It is the router's timer again (cause 3 of run agreement-c). OpenSTA, run by
openroad on the same DEF, SPEF and constraints, gives sign-off's slack
exactly at ``out_cosine[23]`` and ``double_q_4[5]`` (37.63 and 51.68 ps).
On the NCO path the router reads an ``OA331x1_ASAP7_75t_R`` 101.5 against
95.1 ps and two ``AO32x1_ASAP7_75t_R`` cells 4.4 and 5.5 ps slower than
OpenSTA.

The floor
---------

Sign-off's worst setup at SS is +47.41 ps on the ECO stage's DEF and
+19.03 ps on the final DEF (at ``u_zoom.lane[3].u_mac.product_i_6[11]``).
No endpoint starts under 19 ps, so the stage holds no endpoint at its own
slack and the 16 ps floor with its 3 ps guard applies everywhere.

.. code-block:: text

   vt_floor: 17729 endpoints before, 17729 after, floor 16.0 ps
   vt_floor: u_zoom.lane[3].u_mac.product_i_6[11]$_DFF_P_/D from 151.54 to 19.03 ps, +3.03 ps to its floor
   vt_floor: u_zoom.u_tree.sum_i_9[15]$_DFF_P_/D from 175.54 to 19.03 ps, +3.03 ps to its floor
   vt_floor: 4067 of 4067 endpoints of the stage's timing compared; the stage reads at most +0.24 ps against sign-off, at u_zoom.lane[1].u_mac.double_q_4[0]$_DFF_P_/D (83.44 against 83.21 ps)
   vt_floor: PASS, every endpoint at or above the smaller of its slack before and 16.0 ps

The check was seen to fail on this data. With ``--guard 0.1`` it stops with
"the stage reads more than its guard of 0.1 ps above sign-off", and with
``--floor 19.2`` it finds 13 endpoints under their floor.

The check holds all 68 output ports to the floor and compares the 25 ``clk``
ports that the stage lists under 200 ps with sign-off's. The stage reads
them 18.3 to 28.2 ps below sign-off. The closest port is ``trig_out``,
from 118.52 to 98.94 ps (run g4 ended it at 123.7 ps and run g6r at
136.3 ps). Its register's output also drives the scan input of
``u_record.u_memory.capture[1]``, 11.7 um away, so the stage's path gives
that net 3.82 fF against 2.39 fF on run g6r.

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Worst hold at FF, func
     - Sign-off
     - The stage
   * - ECO stage's DEF
     - +4.75 ps
     - +4.7 ps
   * - Final layout
     - +4.79 ps
     - +4.8 ps

On both layouts both timings name the scan input of
``u_zoom.lane[1].u_mac.carry_i_5[24]``, fed by ``spare_zoom_07_flop_0``.
Hold was also listed endpoint by endpoint on the final layout, by a copy of
``stage_endpoint_slack.tcl`` set to hold at FF with all three corners
loaded. Of 13,147 endpoints under 60 ps in both tables, 98 of the 123 under
15 ps agree within 0.07 ps. The stage reads 22 APB registers up to 0.86 ps
low, and lane 3's ``u_macro/waddr_in[0]`` and ``waddr_in[4]`` 0.79 and
0.80 ps high (14.45 against 13.66 ps, 14.03 against 13.23 ps). The 18
endpoints that the stage reads more than 1 ps above sign-off, up to
+10.37 ps at ``u_envelope.square_sum[4]`` (54.52 against 44.15 ps), all
keep at least 39.49 ps of hold, and 16 of them are MAC registers.

Notes
-----

Held endpoints carry no guard. On run g6r the stage held 23 endpoints at
their slack after the lift, and 4 of them (``u_stream.skid_q[10]``,
``skid_q[11]``, ``out_q[12]`` and ``out_q[13]``) ended 0.19 to 0.48 ps under
16 ps in sign-off's timing, at 15.52 to 15.81 ps. That was within their
floor, which was their slack on the routed layout (9.26 to 10.30 ps). They
lost 0.81 to 0.94 ps after the lift, almost all of it when recovery moved
the register that sign-off takes as the ``out_ready`` reference. Run g7
holds no endpoint, so this does not arise here, but it can on any layout
that leaves endpoints under 19 ps. If the lifted slack is to be held in sign-off's terms, those
endpoints need a guard of at least 0.5 ps.

``stage_endpoint_slack.tcl`` loads SS and FF but not TT, which the Vt stage
loads. On run g6r this placed the ``out_ready`` input delay 0.8 ps earlier
than the stage did (671.4 against 672.2 ps, sign-off 672.3 ps) and made the
script read those paths 0.8 ps high. On run g7 it makes no difference.
Neither the script nor the stage was changed by this run.

Conclusion
----------

The 3 ps guard is still adequate on run g7's layout. The stage reads at
most 0.24 ps above sign-off at setup, every endpoint keeps at least 3.03 ps
over the 16 ps floor, and the floor check passes against the ECO stage's
DEF. The stage's worst hold at FF is within 0.04 ps of sign-off's.

Not checked here: setup at FF and TT and the shift mode endpoint by
endpoint. The comparison fails by design on the 146 slow-side endpoints and
is a record, not a step of ``make signoff``. The full sign-off run in
``build/c/signoff_g7`` had passed its slack check (36 of 36) when this
record was written, and the run had not finished.
