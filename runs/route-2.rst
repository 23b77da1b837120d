Upright coefficient macro
=========================

Runs signoff-1 to signoff-3 failed routing, DRC and LVS at the coefficient
macro (review R17). Lying on its side, its 267 M4 pins sit under its own M4
obstruction, so every via or wire onto a pin overlapped the obstruction or ran
the wrong way on M4. The earlier study had tried router options, four
orientations, track phases, pre-placed vias and M4 stubs, and every variant
left at least one marker a pin.

Cause and fix
-------------

Upright, the same pins are reached by M4 in its own direction, as at the
delay banks and the record macros. The floorplan now sizes the core to at
least the macro's 84.0 um height (84.24 um, 312 rows), stands the macro
upright at the east end of the zoom column with its pins facing west, and
makes the die 5:1 around that core. The turned macro's M6 grid was dropped,
since every macro is now joined by the M4 to M5 connection of the macro grid.

The first trial layout (commit 07accda) routed with 3 router markers, all on
one net at a pin of delay bank 3, and sign-off DRC found V0.M1.AUX.3 at
three cell pins where the router had patched M1. Two changes followed
(commit 21e2cc3):

- The detailed router starts at M2, like the signal layers, so it draws no
  M1 patch on a cell pin.
- The ECO stage reroutes the nets that still carry markers. Rerouted alone,
  the one net was left open (RCX-0570 at extraction), so the stage reroutes
  the nets of every pin within 1.5 um of a marker with it. In the second
  trial, 21 nets were rerouted in one round and no marker was left.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (on its side)
     - First trial (upright)
     - Second trial
   * - Die
     - 324.0 x 64.8 um
     - 442.8 x 88.56 um
     - 442.8 x 88.56 um
   * - Utilization (placed, final)
     - 53.3%, 55.6%
     - 27.9%, 29.1%
     - 27.9%, 29.1%
   * - Router markers (sign-off)
     - 688
     - 3
     - 0
   * - DRC markers (sign-off, two draws of 81 windows)
     - 5
     - 3
     - 0
   * - LVS shorts
     - 3
     - 0
     - 0
   * - Setup slack at SS, hold slack at FF
     - +9.6 ps, +8.3 ps
     - +9.5 ps, +5.8 ps
     - not run
   * - Hold buffers inserted
     - about 3,600
     - about 2,870
     - about 2,870

Sign-off lines of the second trial:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 725 s
           fail pending/*: nothing fails under the pending row pingtung_ddc:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1412 s
           fail pending/*: nothing fails under the pending row pingtung_ddc:drc: remove the row
   FAIL  lvs          7 of 8 items passed, 213 s
           fail pending/*: nothing fails under the pending row pingtung_ddc:lvs: remove the row
   PASS  drc          3 of 3 items passed, 1780 s    (--seed 2)

The cost is area. The requirements' starting utilization of 53% would need a
core 60.48 um tall, shorter than the macro, so it cannot be met in a 5:1
outline with this macro upright, and it stays open in ``signoff/pending``.

Placement of the front end
--------------------------

At 28% utilization the placer packs the logic into the western two thirds of
the die. The front end lies on both sides of the coefficient macro, between
x = 200 and 300 um, and the eastern third holds only decap and filler cells.
With the ADC pins spread over 0.625 to 0.995 of the south edge, their input
registers ended up to 130 um from their pins. Two trials at placement
followed:

- A region that kept the front end east of the macro was only partly
  honored by the global placer, split the halfband trees across the macro
  and missed setup by 87 ps at placement. It was dropped.
- ADC pins over 0.64 to 0.84 did not move the front end. Over 0.635 to 0.715,
  where its input registers land, the registers lie 20 um from their pins on
  average, and setup at placement stays at +30 ps.

The ADC pins now span 0.635 to 0.715 of the south edge.
