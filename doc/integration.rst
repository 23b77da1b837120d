Pingtung-DDC integration notes
==============================

Pingtung-DDC is one flat hard block, ``pingtung_ddc``, placed between the ADC
receive transport to the south and the capture engine to the north. This
document gives you what the top level needs: the outline, the pins and their
order, the supplies, the clocks and the scan chains. The ports and registers
are given in the Pingtung-DDC interface document.

Outline
-------

The die is 442.800 x 88.560 um (5.000:1), with the core 2.16 um inside it on
every side. Its height is set by the coefficient macro, which must stand
upright and is 84.0 um tall (Pingtung-DDC specification, section Floorplan).
The cells, taps and macros fill 27.8% of the core at the start.

Pins
----

Pins are on M5 on the north and south edges and on M4 on the west and east
edges. Within each group the ports are spread evenly in the order given,
from the west end of a horizontal edge and from the south end of a vertical
one. The spans are shares of the core's length or height.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 69

   * - Edge
     - Span
     - Layer
     - Order
   * - south
     - 0.635 to 0.715
     - M5
     - ``adc_valid``, ``adc_data[0]`` to ``adc_data[47]``
   * - south
     - 0.497 to 0.503
     - M5
     - ``clk``, ``rst_n``
   * - north
     - 0.205 to 0.265
     - M5
     - ``out_valid``, ``out_ready``, ``out_i[0]`` to ``out_i[15]``,
       ``out_q[0]`` to ``out_q[15]``
   * - west
     - 0.02 to 0.26
     - M4
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[0]`` to ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``,
       ``prdata[0]`` to ``prdata[31]``, ``pready``, ``pslverr``,
       ``trig_out``
   * - east
     - 0.10 to 0.90
     - M4
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``

Signal wires use M2 to M7, and M1 only inside the cells. M8 and M9 belong
to the top's power mesh over the block.

Supplies
--------

``VDD`` and ``VSS`` come in on M9 straps, which the top's M8 and M9 mesh
lands on. The block's own grid is the M1 and M2 rails, M5 and M6 straps and
an M7 and M8 mesh. The static IR-drop limit of 3% per rail is shared with the
top, since the drops of the two levels add.

Clocks and timing
-----------------

``clk`` and ``pclk`` are asynchronous. Every port budget counts from the mean
clock arrival over all registers of the port's clock, and every port has its
own register beside its pin, except ``out_ready``, which acts on the stream's
registers in the same cycle. Drive the clocks with at least a
``BUFx4_ASAP7_75t_R`` and the other inputs with at least a
``BUFx2_ASAP7_75t_R``.

Scan
----

Full scan in eight chains from ``scan_in[n]`` to ``scan_out[n]``. ASAP7's scan
flop has only an inverted output, so some chains invert their data. The
lengths and polarities below are those of the current layout, and the flow
writes them again at every run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Polarity
   * - 0, 1, 3, 5
     - ``clk``
     - 1,020
     - true
   * - 2, 4, 6
     - ``clk``
     - 1,021
     - inverted
   * - 7
     - ``pclk``
     - 406
     - true

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract with this pin order, the
Liberty models at SS and FF, the final netlist, the SPEF and the SDC into
``build/handoff``. Each Liberty model is written in a session with only its
own corner loaded, from constraints without driving cells, so that you set
your own drivers. Extraction refuses a layout with shorts, so the SPEF and
Liberty views are written only once the routing is clean, which it is not
yet.
