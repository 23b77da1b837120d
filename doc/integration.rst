Pingtung-DDC integration notes
==============================

Pingtung-DDC is one flat hard block, ``pingtung_ddc``, placed between the ADC
receive transport to the south and the capture engine to the north. This
document gives you what the top level needs to place, connect, time and test
it. The ports and registers are given in the Pingtung-DDC interface document.

The block comes in two variants, which differ only in the coefficient memory
(Pingtung-DDC specification, section Memories). Variant a holds the
coefficients in one 256x128 macro, eight macros in all, and misses the
specification's outline. Variant b, the derivative, holds them in two 256x64
macros, nine in all, fits the outline and carries spare cells for metal-only
ECOs. Ports, pin order, constraints, clocks, resets and the scan plan are the
same in both, and so are the registers, except that only variant b has the
single-shot trigger (``CTRL.SINGLE``, Pingtung-DDC interface, section
Single-shot trigger). In variant a ``CTRL[1]`` reads 0 and ignores writes, so
software that must work on both variants finds the bit by writing it while
``CTRL.ENABLE`` is 0 and reading it back. Derivative C, variant b at
1.25 GHz in the same die and pins with its macro clocks gated, is described
in section Derivative C.

The figures below come from the layouts of release 1.7, which were built with
the flow of commit 957fae3: run status-a1 for variant a, status-b3 for
variant b and status-c1 for derivative C, unless a sentence names another
run. The final DEFs of variants a and b are held by hash in
``flow/release.sha256``. Release 1.7 changes no port, pin, register field,
die or constraint. It lays every variant out anew, so you take a new GDS,
netlist, SPEF and Liberty models of each variant. In every variant
``STATUS.ARMED`` now describes the same sample as ``STATUS.TRIGGERED``,
``TRIG_INDEX`` and ``RECORD_COUNT``, and ``STATE.DRAINED`` never reads 1
together with ``STATE.RUNNING``.

Outline
-------

The die is a 5:1 rectangle with the core 2.16 um inside it on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant a
     - Variant b
   * - Die
     - 442.800 x 88.560 um (39,214 um2)
     - 334.800 x 66.960 um (22,418 um2)
   * - Core
     - 438.480 x 84.240 um
     - 330.480 x 62.640 um
   * - Cells, taps and macros at the start
     - 30.1% planned, 30.5% placed
     - 53.4% planned, 54.5% placed
   * - Macros
     - eight
     - nine

Variant b meets the specification's outline of at most 22,800 um2. Variant
a's height is set by its coefficient macro, which must stand upright and is
84.0 um tall (Pingtung-DDC specification, section Floorplan): on its side no
access to its pins passed the router's checker and the DRC deck (runs
route-3 to route-5), so variant a is larger than planned.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the west and
east edges. Within each group the ports are spread evenly in the order given,
from the west end of a horizontal edge and from the south end of a vertical
one. The spans are shares of the core's length or height, measured from the
core's west or south edge (2.16 um inside the die). Both variants use the
same spans, so the pins' places scale with each variant's core.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 69

   * - Edge
     - Span
     - Layer
     - Order
   * - south
     - 0.80 to 0.92
     - M5
     - ``adc_valid``, ``adc_data[0]`` to ``adc_data[47]``
   * - south
     - 0.497 to 0.503
     - M5
     - ``clk``, ``rst_n``
   * - north
     - 0.225 to 0.285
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

Signal wires use M2 to M7, and M1 only inside the cells. The LEF abstract
closes M1 to M7 over the whole block. On M8 and M9 it holds only the block's
supply straps, so the top can route over the block on M8 and M9 between
them.

Supplies
--------

``VDD`` and ``VSS`` come in on M9 straps, 1.6 um wide at a pitch of 21.6 um
(the pins of the LEF abstract). The top's M9 mesh must land on these straps.
Below them the block has its own grid: the M1 and M2 rails, M5 and M6 straps
at a pitch of 5.4 um, and an M7 and M8 mesh at 10.8 um, so the top's M8
straps over the block must lie on the block's M8 straps of the same net or
stop at its edge. The macros join the grid through their own M4 stripes.

Each macro is charged a planned power on top of its Liberty power, by master
and variant:

.. list-table::
   :header-rows: 1

   * - Master
     - Variant a
     - Variant b
   * - ``fakeregfile_128x64`` (each delay-line bank)
     - 2.0 mW
     - 2.0 mW
   * - ``fakeram_256x128`` (coefficients)
     - 2.5 mW
     - none
   * - ``fakeram_256x64`` (each record memory, and in variant b each
       coefficient half)
     - 1.2 mW
     - 1.25 mW

The sign-off command gives the static drop, fed at the M9 straps, as 2.00%
(14.0 mV) of the supply in variant a and 1.96% (13.7 mV) in variant b. The
block's drop is its share of the chip's 3% budget, and the top's drop to the
straps adds to it.

Clocks and timing
-----------------

``clk`` (0.889 ns) and ``pclk`` (10 ns, any frequency from 10 to 100 MHz)
are asynchronous. Each enters through its own pin and drives its own tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay at SS
     - Insertion delay at FF
     - Tree
   * - ``clk``, variant a
     - 258.6 ps (246.4 to 272.9 ps)
     - 152.0 ps (146.6 to 159.9 ps)
     - root at the ``clk`` pin, balanced to every register and macro
   * - ``clk``, variant b
     - 254.5 ps (238.3 to 281.5 ps)
     - 149.6 ps (139.7 to 165.5 ps)
     - root at the ``clk`` pin, balanced to every register; macros earlier
   * - ``pclk``, variant a
     - 170.3 ps (159.1 to 179.3 ps)
     - 103.5 ps (100.0 to 109.0 ps)
     - control column only
   * - ``pclk``, variant b
     - 165.7 ps (160.5 to 170.7 ps)
     - 94.7 ps (91.3 to 98.9 ps)
     - control column only

In variant b the macros' clock pins are clocked 34 to 54 ps before the
registers' mean at SS and 17 to 29 ps before it at FF, which shortens the
hold repair at their inputs. After global route, the repair has placed 394
hold buffers on paths into macro inputs in variant b and 1,090 in variant a.
The clock figures come from ``make clock-report-final``, and variant b's
include its 53 spare flops. The hold buffers are counted by
``make hold-classes-groute``.

The sign-off times the block with these port budgets, each counted from the
mean clock arrival over all registers of the port's clock. Every port has its
own register beside its pin, except ``out_ready``, which acts on the stream's
registers in the same cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
   * - ``adc_*``
     - func
     - input delay up to 0.360 ns
   * - ``out_*``
     - func
     - input and output delay up to 0.400 ns
   * - ``trig_out``
     - func
     - output delay up to 0.490 ns
   * - APB ports
     - func
     - input and output delay up to 5.0 ns
   * - every port
     - shift
     - input and output delay up to 30% of the 10 ns shift period

Drive the clocks with at least a ``BUFx4_ASAP7_75t_R`` and the other inputs
with at least a ``BUFx2_ASAP7_75t_R``; each output was timed into 4 fF. The
Liberty models count a port's delay from the clock pin, not from the mean
arrival, so at the top the model's input hold slacks read about 170 ps worse
than the block's own (run handoff-1). The models carry no derate: apply the
chip's 5% OCV to the model cell as to any other cell.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asynchronous at its pin, passes through its own two-flop synchronizer and
then resets its domain synchronously, so a reset must last at least four
edges of its clock. The outcome of a reset during an APB access and the
counts of clock edges are given in the interface document, section Clocks
and resets.

Scan
----

Full scan in eight chains from ``scan_in[n]`` to ``scan_out[n]`` in both
variants, shifted at 10 ns with ``scan_en`` at 1. The chains are stitched
after the clock tree, leaf by leaf, so their lengths and first and last flops
change with the layout, and the flow writes them to ``scan_chains.txt``
beside the routed database at every run. ASAP7's scan flop has only an
inverted output, so some chains invert their data.

.. list-table::
   :header-rows: 1

   * - Variant
     - Chain
     - Clock
     - Flops
     - Polarity
   * - a
     - 0, 1, 3, 5
     - ``clk``
     - 1,122
     - true
   * - a
     - 2, 4, 6
     - ``clk``
     - 1,123
     - inverted
   * - a
     - 7
     - ``pclk``
     - 428
     - true
   * - b
     - 0, 1, 2, 4, 5
     - ``clk``
     - 1,129
     - inverted
   * - b
     - 3, 6
     - ``clk``
     - 1,130
     - true
   * - b
     - 7
     - ``pclk``
     - 435
     - inverted

Variant b's chains include its spare flops, 47 on ``clk`` and 6 on
``pclk``.

Spare cells and metal-only ECOs
-------------------------------

Variant b carries 664 spare cells in 47 clusters, so that a late change can
be made in metal alone once its base layers are fixed (Pingtung-DDC
specification, section Spare cells). Every cluster holds a tie cell, two
inverters, two buffers, one each of NAND2, NOR2, AND2, OR2, XOR2, XNOR2,
AOI22 and OAI22, and a scan flop on ``clk``, all RVT. The control column's
clusters also hold a scan flop on ``pclk``. No placed cell lies more than
15.4 um from a cluster. Variant b's single-shot trigger is synthesized with
the rest of the design, so none of the 664 spares is taken. Variant a has no
spares.

.. list-table::
   :header-rows: 1

   * - Column
     - Clusters
     - Spare cells
     - Cluster centres (x, y in um)
   * - ``control``
     - 6
     - 90
     - (12, 13) (21, 19) (33, 13) (54, 13) (54, 33) (54, 54)
   * - ``zoom``
     - 29
     - 406
     - (74, 13) (74, 33) (74, 54) (86, 13) (95, 40) (95, 54) (107, 11)
       (107, 27) (112, 38) (116, 54) (124, 43) (136, 54) (152, 13) (152, 34)
       (157, 54) (178, 54) (180, 38) (184, 11) (184, 27) (198, 40) (198, 54)
       (210, 11) (210, 27) (214, 38) (219, 54) (236, 11) (236, 27) (240, 38)
       (240, 54)
   * - ``front_end``
     - 12
     - 168
     - a grid at x 260, 281, 302 and 322 and y 13, 33 and 54

Clusters are numbered from south-west to north-east in each column, in the
order above, and a spare's name gives its column, cluster, type and index
(``spare_zoom_07_nand2_0``). The placement picture of variant b rings every
cluster, and ``make VARIANT=b spares`` writes the full listing with each
spare's master (``build/b/flow/spares.tsv``).

To ask for a metal-only ECO, send the change as a patch against variant b's
RTL, or as the gates and nets to add, with the reason. The block's owners
map it onto spares near the logic that it changes in the final layout of
this release and write it as an ECO, in the format given in Metal-only ECOs,
section The patch. The ECO stage works on that released final layout,
connects only the spares and the nets that the patch names, and routes those
nets again. Each ECO has its own sign-off, whose frozen check holds the base
layers, pins, pin order and outline of the released layout, and its DRC is
run until every window that its new wiring crosses has been drawn. You then
receive a new GDS, netlist, SPEF and Liberty models. The LEF, the pin order
and every cell's place stay as they are. A change that needs more cells than
a column's spares, or a cell type that the mix does not hold, needs a new
placement instead.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract with this pin order, the
Liberty models at SS and FF, the final netlist with scan, the SPEF at SS and
FF, and the SDC of both modes into ``build/VARIANT/handoff``. Each Liberty
model is written in a session with only its own corner loaded, from
constraints without driving cells, so that you set your own drivers, and
each is read back at the top's view and compared, port path by port path,
with flat timing of the same layout (runs release-a10 and release-b8:
within 1.21 ps in variant a and 1.90 ps in variant b, and 1.98 ps in
derivative C in run release-c5). The SDC files source the sign-off
command's procedure for the mean clock arrival, from which every port budget
counts.

Derivative C
------------

Derivative C (variant c) is variant b at 1.25 GHz (800 ps), for a 5.0 GS/s
ADC that delivers four samples per cycle. It has variant b's die
(334.800 x 66.960 um), core, pins, pin layers and pin order, so it drops
into variant b's slot with no change to the top's floorplan or wiring. Its
sign-off holds the pins, pin order and outline to variant b's final layout.
The supplies, resets, scan chain clocks and spare-cell mix are those of
variant b, and the registers are variant b's map with ``CTRL.SINGLE``
(Pingtung-DDC interface, section Derivative C). C's own layout has variant
b's chain lengths and polarities, and its 664 spares, none of them taken,
stand in 47 clusters at variant b's centres except cluster 1 of the control
column, which is at (21, 18). No placed cell lies more than 15.2 um from a
cluster. The chains and the spare listing are written to
``build/c/backend/scan_chains.txt`` and ``build/c/flow/spares.tsv``.

``clk`` runs at 0.800 ns, and ``pclk`` stays at 10 ns (any frequency from 10
to 100 MHz). The port budgets outside the block are the same as in variant b,
so the time that the block keeps after or before them shrinks with the
period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Kept inside, variant b
     - Kept inside, C
   * - ``adc_*``
     - input delay up to 0.360 ns
     - 502 ps
     - 413 ps
   * - ``out_ready``
     - input delay up to 0.400 ns
     - 462 ps
     - 373 ps
   * - ``out_valid``, ``out_i``, ``out_q``
     - output delay up to 0.400 ns
     - 462 ps
     - 373 ps
   * - ``trig_out``
     - output delay up to 0.490 ns
     - 372 ps
     - 283 ps
   * - APB ports
     - input and output delay up to 5.0 ns
     - 4.7 ns
     - 4.7 ns

Note that ``out_ready`` has no port register, so its 373 ps must also hold
the stream logic that acts on it in the same cycle. The ADC, stream and
trigger port registers are clocked within 21.3 ps of the mean ``clk``
arrival at every corner, inside C's limit of 40 ps, and the Liberty models
count from the clock pin as in variant b.

The macros are charged for the faster clock, which raises the grid's load:

.. list-table::
   :header-rows: 1

   * - Master
     - Variant b
     - Derivative C
   * - ``fakeregfile_128x64`` (each delay-line bank)
     - 2.0 mW
     - 2.23 mW
   * - ``fakeram_256x64`` (each coefficient half and each record memory)
     - 1.25 mW
     - 1.39 mW

The block's IR-drop limit stays at 3% per rail. ``make VARIANT=c handoff``
writes the same views as for variant b (GDS, LEF abstract, Liberty models at
SS and FF, netlist, SPEF at SS and FF, and the SDC of both modes) into
``build/c/handoff``. The SDC files are C's own, at 800 ps.

C gates each of its 14 macro clock pins by the register that drives the
macro's enable pin, inside the memory wrappers, and its clock tree has
smaller leaf buffers than variant b's. Nothing at C's ports, pins or
registers shows the gates, and in shift mode every macro is clocked at every
edge. Ungated, the 14 pins would draw 47.1 mW at 1.25 GHz (14 x 3.36 mW by
the Liberty). Gated, they draw 16.4 mW on the workload. The saving rests on
the kit's macro views, which charge every clock edge alike, so with compiled
SRAMs that gate their own clocks it would be smaller. The planned macro
charges above do not fall with the gates and still load the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant b (run status-b3)
     - Derivative C (run status-c1)
   * - Setup at SS, func
     - +30.8 ps
     - +19.1 ps
   * - Hold at FF, func
     - +8.3 ps
     - +8.2 ps
   * - Power on the workload
     - 86.7 mW
     - 62.4 mW
   * - of it, the 14 macro clock pins
     - 42.4 mW (14 x 3.03 mW by the Liberty at 1.125 GHz)
     - 16.4 mW
   * - Static IR drop, VDD and VSS
     - 1.92%, 1.96%
     - 1.27%, 1.13%
   * - Vt mix, SLVT and RVT
     - 4.0%, 92.6%
     - 3.6%, 87.8%
   * - Standard-cell leakage at TT, before and after Vt recovery
     - 0.0824 mW, 0.0358 mW
     - 0.0482 mW, 0.0255 mW

Estimates
---------

The SRAM macros have typical timing views only, which sign-off derates by
10% at SS and FF. Every figure that involves a macro path (setup and hold at
macro pins, the clock tree's balance at the macro clock pins) is therefore an
estimate, and so are the power and IR-drop figures, which rest on the
planned macro power rather than a measured one.
