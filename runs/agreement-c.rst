Derivative C, the flow's timing against sign-off's
==================================================

Vt recovery keeps every endpoint's setup slack at SS at the smaller of its
slack before the stage and 2% of the period, in the stage's own timing, so
any reading of the stage above sign-off's is taken from the floor by a
guard. Variant b needed 12 ps, for a 10.7 ps excess whose cause was never
found. For derivative C the two timings were compared endpoint by endpoint
on its routed layout, the causes found, and the guard measured after the
fix.

The stage's timing was written by ``scripts/stage_endpoint_slack.tcl``
(every endpoint under 200 ps at SS) and compared with the ``sta.tsv`` of
the sign-off command's timing check by ``scripts/endpoint_agreement.py``,
over every endpoint under 60 ps in either table.

Causes
------

.. list-table::
   :header-rows: 1

   * - Timing of run c-5's final layout
     - Flow minus sign-off
     - Over 3 ps
   * - the stage as run: the router's extraction, read after the constraints
     - -46.7 to +5.3 ps, mean -7.7 ps
     - 1,603 of 1,621
   * - the router's timer on sign-off's SPEF, read after the constraints
     - -23.4 to +7.5 ps, mean -0.3 ps
     - 168 of 1,500
   * - the router's timer on sign-off's SPEF, read before and after them
     - -23.4 to +1.9 ps, mean -0.6 ps
     - 104 of 1,500

1. Extraction. The sign-off command extracts with OpenROAD's OpenRCX, the
   kit's rules file and the kit's via resistances. The router's own
   ``extract_parasitics`` gave other parasitics, which moved the slack of
   most endpoints by more than 3 ps and of the adder tree's ``sum_q_9[38]``
   by 46.7 ps. ``flow/extract.tcl``, run by openroad on the routed DEF with
   the same rules and via resistances, writes sign-off's SPEF exactly (the
   files differ only in their header).
2. Port delays. The constraints place each port delay at the clock arrival of
   the register nearest the mean, and a stage that reads its parasitics after
   the constraints takes those arrivals from unannotated wires. The stream's
   ``out_ready`` endpoints then read up to 7.5 ps high, the only large
   differences on the fast side. Reading the parasitics before the
   constraints, as the sign-off command does, left 1.9 ps there.
3. The router's timer. With the same SPEF, libraries and constraints, the
   router reads some multi-input cells slower than OpenSTA does: OA33x2 from
   A3 at an 87 ps input slew and 1.1 fF takes 99.9 ps in the router and 85.1 ps
   in OpenSTA, whose figure is the library's slowest conditional arc (81.0 ps)
   with the 5% derate. None of the router's delay-calculation settings changed
   its reading (tools/logs/agreement-c.txt holds the path from both timers).
   Every remaining difference over 3 ps comes from this and lies on the slow
   side, so it costs recovery on those paths but never a miss. It stays in the
   flow: openroad timing the whole stage took about 2.5 s for each incremental
   update, and 708 of the stage's batches in 30 minutes, against 10,727
   batches in 5 minutes in the router.

Fix
---

Variant c's Vt stage reads the OpenRCX parasitics of the ECO stage's DEF
(``make`` writes ``eco_rcx.spef``), ahead of the constraints and again after
them, and holds 3 ps over the 16 ps floor. Variants a and b are unchanged.

After the fix, on run c-6's final layout:

.. code-block:: text

   agreement: 1671 endpoints under 60.0 ps compared, 0 in one table only
   agreement: flow minus sign-off from -23.87 to +2.02 ps, mean -0.60 ps
   agreement: within 0.5 ps 1262, within 1 ps 1477, within 3 ps 1572, over 3 ps 99
   agreement:    -23.87 ps  u_zoom.lane[1].u_mac.accumulator_i[47]$_DFF_P_/D  (flow 22.82, sign-off 46.68)
   agreement:     +2.02 ps  u_stream.out_i[0]$_SDFFE_PP0P_/D  (flow 61.38, sign-off 59.36)
   agreement: FAIL, 99 endpoints differ by more than 3.0 ps, 0 unmatched

The stage reads at most 2.0 ps above sign-off, on the ``out_ready`` paths
(cause 2's remainder), so the 3 ps guard covers it. The 99 endpoints over
3 ps are cause 3, all on the slow side. The comparison is set to fail on any
endpoint over 3 ps, and it does, for cause 3; it is a record, not a step of
``make signoff``.

The floor
---------

The sign-off command timed the ECO stage's DEF, the layout just before Vt
recovery (``--only slack``, worst setup +37.5 ps at SS), and the final one.
``scripts/check_vt_floor.py`` holds every endpoint of the final layout to
the smaller of its slack before and 16 ps, and the stage's own timing to
the 3 ps guard:

.. code-block:: text

   vt_floor: 17647 endpoints before, 17647 after, floor 16.0 ps
   vt_floor: u_stream.out_q[11]$_SDFFE_PP0P_/D from 56.92 to 17.30 ps, +1.30 ps to its floor
   vt_floor: u_stream.drop_event$_SDFF_PP0_/D from 52.19 to 17.55 ps, +1.55 ps to its floor
   vt_floor: 4250 of 4284 endpoints of the stage's timing compared; the stage reads at most +2.02 ps against sign-off, at u_stream.out_i[0]$_SDFFE_PP0P_/D (61.38 against 59.36 ps)
   vt_floor: PASS, every endpoint at or above the smaller of its slack before and 16.0 ps

The closest endpoints are two ``out_ready`` paths, 1.3 and 1.55 ps above the
floor, and the guard's 3 ps less the 2.0 ps excess is what they keep.

Hold at FF was not compared endpoint by endpoint. Sign-off reads +7.7 ps of
hold on this layout, the stage +7.7 ps.
