Vt recovery with a setup floor per endpoint
===========================================

Release 1.1's Vt recovery undid a batch of swaps only when the worst setup
slack fell below 5 ps, and so took variant a from +30.9 to +2.0 ps and
variant b from +17.0 to +7.4 ps at SS for a few thousandths of a milliwatt
(review R36). The stage now holds each endpoint: no swap may take an
endpoint's SS setup slack below the smaller of its slack before the stage and
2% of the clk period (17.8 ps). Hold and the electrical limits keep their
floors. Each pass below ran ``make vt`` and ``make gds`` at 8 threads on
release 1.1's routed databases of the ECO stage (commit f7ee6b3, unchanged),
then the whole sign-off command on the new final layout. "Before" is the
sign-off command's timing check on the ECO stage's DEF (``--only timing``).
``scripts/check_vt_floor.py`` compares the two timing tables endpoint by
endpoint.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stage's floor in its own timing
     - Variant a, SS setup at sign-off
     - Variant b, SS setup at sign-off
     - Floor check
   * - vt-floor-1 (commit dbd997d)
     - 17.8 ps
     - +17.2 ps
     - +18.3 ps
     - a fails (``lane_offset[104]`` 167.6 to 17.2 ps)
   * - vt-floor-2 (commit 4488069)
     - 21.8 ps
     - +16.9 ps
     - +18.1 ps
     - a fails (``lane_offset[108]`` 175.7 to 16.9 ps, ``[104]`` to 17.2 ps)
   * - vt-floor-3 (commit 982184f)
     - 25.8 ps
     - +25.5 ps
     - +18.1 ps
     - both pass

The stage times the design on its own extraction. Its routed worst slack
read below sign-off's (23.1 against 30.9 ps in variant a, 12.6 against
17.0 ps in variant b), but after recovery single endpoints read above it.
After pass 1 the largest excess over sign-off at an endpoint under 60 ps was
3.8 ps, so pass 2 held 4 ps over the floor. After pass 2 it was 6.0 ps, on
the NCO's lane offsets, whose worst path from the configuration copies
runs through 17 cells, 12 of them RVT after pass 2. Pass 3 holds 8 ps
over the floor. The net on the worst of those paths had the same resistance
in both extractions within 2% and 8% more capacitance in the stage's, so the
difference was not traced to one cause.

Figures of pass 3, the final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant a, before
     - Variant a, after
     - Variant b, before
     - Variant b, after
     - Limit
   * - SLVT
     - 11.6% (5,512)
     - 4.1% (1,929)
     - 7.2% (3,344)
     - 3.4% (1,563)
     - at most 25%
   * - LVT
     - 12.7% (6,024)
     - 3.4% (1,597)
     - 10.3% (4,807)
     - 4.6% (2,121)
     -
   * - RVT
     - 75.7% (36,015)
     - 92.6% (44,025)
     - 82.5% (38,324)
     - 92.1% (42,791)
     - at least 35%
   * - Standard-cell leakage at TT
     - 0.0727 mW
     - 0.0409 mW
     - 0.0504 mW
     - 0.0338 mW
     -
   * - Setup at SS, func (sign-off)
     - +30.9 ps
     - +25.5 ps
     - +17.0 ps
     - +18.1 ps
     - 0
   * - Setup at SS, shift (sign-off)
     - +515.5 ps
     - +514.0 ps
     - +344.0 ps
     - +344.0 ps
     - 0
   * - Hold at FF, func and shift (sign-off)
     - +7.1 ps
     - +7.1 ps
     - +8.1 ps
     - +9.3 ps
     - 0

.. code-block:: text

   variant a
   vt: slow setup held per endpoint at its routed slack or 25.8 ps, whichever is smaller: 17.8 ps, 2% of the period, and 8.0 ps for the stage's parasitics against sign-off's
   vt: 10663 LVT and SLVT cells to try; left out: 873 that drive a clock net, 0 dont_touch, 0 without an RVT twin
   vt: 8010 cells swapped to RVT in 5784 batches, 2653 given up
   vt: recovered slow worst setup slack 23.7 ps, tns 0.0 ps, hold slack 10.3 ps, tns 0.0 ps
   vt: 2 endpoints under 25.8 ps at slow setup, 2 before; 0 under their floor
   vt_floor: PASS, every endpoint at or above the smaller of its slack before and 17.8 ps

   variant b
   vt: 5 endpoints start under the floor, held at their routed slack
   vt: 4467 cells swapped to RVT in 5391 batches, 2927 given up
   vt: recovered slow worst setup slack 13.7 ps, tns 0.0 ps, hold slack 11.4 ps, tns 0.0 ps
   vt: 4 endpoints under 25.8 ps at slow setup, 5 before; 0 under their floor
   vt_floor: u_front_end.u_nco.lane_offset[119]$_DFF_P_/D from 17.03 to 18.15 ps, +1.12 ps to its floor
   vt_floor: PASS, every endpoint at or above the smaller of its slack before and 17.8 ps

Against release 1.1 the floor keeps 23.5 ps more setup margin in variant a
and 10.7 ps more in variant b. It costs 0.0035 mW of leakage at TT in
variant a (0.0409 against 0.0374 mW) and 0.0020 mW in variant b (0.0338
against 0.0318 mW), under 0.005% of either block's power. Both mixes stay
far inside the product's Vt mix. Variant b's one endpoint that started under
the floor at sign-off, the NCO configuration copy into ``lane_offset[119]``,
was held and ends 1.1 ps higher. The same stage at 4 threads, in a scratch
folder, gave the same DEFs as at 8 threads in pass 1.

The floor check reads the 17,592 (b) and 17,582 (a) endpoints that the
sign-off command's timing table lists at SS in func mode. It was seen to fail
on pass 2's variant a, and on a missing table. Shift mode, with over 300 ps
of setup, was not compared endpoint by endpoint.
