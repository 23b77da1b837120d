Single-shot trigger, a functional metal-only ECO
================================================

Run eco-single builds and signs off the ECO ``single`` (``CTRL.SINGLE``,
Pingtung-DDC specification, section Single-shot trigger) on variant b's
final layout of release 1.3 (``vt.def``, sha256 ``190c8cc8...``, the base
in ``eco/single/base.sha256``). Its sources are the released ones with the
patches of ``eco/single`` applied to a copy, and the netlist that its
equivalence check compares with is that copy synthesized at release
settings: 42,508 cells against 42,430 released, and 8,286 registers, two
more (``ctrl_single``, ``cfg_single``). The sign-off ran at commit fce3785,
on the ECO layout that ``make VARIANT=b eco-metal ECO=single`` built at the
default 8 threads.

Mapping
-------

No tool derives a patch from spares, so the changed cones were mapped by
hand from the release netlist. The next-state gate of ``ctrl_enable``
(``u_control.u_regs._1017_``, an AO33) already holds the CTRL write strobe,
its inverse, ``ENABLE`` and the ``pclk`` reset. The OR4
``u_control.u_regs._0581_`` gives the inverse of the CTRL word's decode, and
the AO32 ``u_control.u_apb._545_`` ahead of ``prdata[1]`` takes bit 1 of the
local read data on its B1 input. The trigger transport register's D is
``trigger && reset_n`` from the AND2 ``_0796_``, and the record's
``triggered`` flop has its inverse on its ``QN``.

.. list-table::
   :header-rows: 1

   * - Spare (column ``control``)
     - Function
     - Inputs
   * - ``spare_control_01_apbflop_0`` (``pclk``)
     - ``ctrl_single``
     - D from the AND2 below; keeps its ``pclk`` leaf and chain links
   * - ``spare_control_01_nor2_0``
     - load = write strobe and not ``ENABLE``
     - inverse strobe, ``ENABLE``
   * - ``spare_control_01_nand2_0``
     - inverse of load
     - strobe, inverse ``ENABLE``
   * - ``spare_control_01_aoi22_0``
     - load ? write data bit 1 : ``ctrl_single``
     - load, ``pwdata_q[1]`` QN, inverse load, its own ``QN``
   * - ``spare_control_01_and2_0``
     - clear by the ``pclk`` reset
     - the AOI22, the reset synchronizer's output
   * - ``spare_control_01_inv_0``
     - ``u_control.u_regs.ctrl_single`` (true value)
     - the flop's ``QN``
   * - ``spare_control_01_flop_0`` (``clk``)
     - ``cfg_single``
     - D ``ctrl_single``; clock moved to the shadow registers' gated leaf
       ``clknet_leaf_2_u_control_u_cdc_config__183_``
   * - ``spare_control_02_nor2_0``
     - CTRL word and ``ctrl_single``
     - the OR4's output, the flop's ``QN``
   * - ``spare_control_02_or2_0``
     - read data bit 1
     - the AO32's old B1 net, the NOR2
   * - ``spare_control_01_or2_0``
     - not (``cfg_single`` and ``triggered``)
     - ``cfg_single``'s ``QN``, ``triggered``'s ``QN``
   * - ``spare_control_04_and2_0``
     - the transport register's new D
     - the old D net, the OR2

The shadow flop takes the gated clock of the other configuration shadows,
so it loads exactly when they do and the crossing is qualified by the same
clock gate. The spare flops keep their names, so the crossing entry in
``eco/single/signoff.toml`` names ``spare_control_01_apbflop_0``. The nine
nets that the patch creates carry the patched RTL's names where the RTL
has one (``u_control.u_regs.ctrl_single``).

Stage
-----

The stage made 33 connections on 26 nets (9 new, 17 of the base, the two
clock leaves among them), routed those alone and found no marker. It took
10 s, and the GDS about half a minute.

.. code-block:: text

   eco_metal: eco/single/metal.txt takes 11 spares, makes 9 nets and 33 connections
   eco_metal: 0 markers after routing
   eco_metal: the same 108649 cells in the same places, fill and taps too
   eco_metal: before slow worst setup slack 26.8 ps, tns 0.0 ps, hold slack 26.8 ps, tns 0.0 ps
   eco_metal: after slow worst setup slack 26.8 ps, tns 0.0 ps, hold slack 26.8 ps, tns 0.0 ps
   eco_metal: before fast worst setup slack 242.3 ps, tns 0.0 ps, hold slack 6.5 ps, tns 0.0 ps
   eco_metal: after fast worst setup slack 242.3 ps, tns 0.0 ps, hold slack 6.5 ps, tns 0.0 ps
   eco_metal: done in 10 s

The worst paths through a taken spare, in the stage's own timing
(``reports/eco_metal_spare_paths.rpt``): setup +546.8 ps at SS from the
``clk`` reset synchronizer through ``_0796_`` and
``spare_control_04_and2_0`` to the transport register, and hold +17.5 ps at
FF on the scan link from ``u_envelope.smooth_select[15]`` into
``spare_control_01_flop_0``. The ``pclk`` crossing into the shadow,
``spare_control_01_apbflop_0`` through the inverter, has 688.9 ps left of its
889 ps bound.

Sign-off
--------

``signoff run signoff/pingtung_ddc-eco.toml -D eco=single --record`` passed
every check (it writes the record in place of comparing it):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS pingtung_ddc-b-eco-single: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release-b3)
     - ECO (run eco-single)
   * - Setup at SS, func and shift
     - +30.1 ps, +362.8 ps
     - +30.8 ps, +362.8 ps
   * - Hold at FF, func and shift
     - +6.4 ps, +6.4 ps
     - +6.4 ps, +6.4 ps (the same spare flop's chain link)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 26, the patch's own count
   * - Frozen base layers, pins, pin order, outline
     - 
     - 0 changes each
   * - Equivalence with the patched synthesis, and with the patched RTL
     - 
     - 8,330 of 8,330 registers' next states proved in each; none left to
       random runs
   * - Crossings
     - 8 entries
     - 9, the new one with 1 crossing
   * - Coverage, mutants (default draw)
     - 99.7%, 99.1%; 29 of 30, 20 of 20
     - 99.7%, 99.1%; 29 of 30, 20 of 20
   * - Wire length, power on the workload
     - 312,917 um, 86.65 mW
     - 313,123 um, 86.65 mW

The worst setup path moved by 0.7 ps, at an endpoint that the patch does not
touch (``out_ready`` to ``u_stream.skid_q[9]``), through the neighbours'
coupling.
