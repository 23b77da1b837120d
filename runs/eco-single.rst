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

Tests of the new function
-------------------------

The testbench patch adds three tests to variant b's bench list, and the
model patch gives the model ``CTRL.SINGLE`` with its load rule, so every
existing check (each ``trig_out`` pulse, each register read) covers the bit
too.

.. list-table::
   :header-rows: 1

   * - Test (plusargs)
     - Checks
   * - ``single_shot`` (``+test=saturation,single_shot +seed=2,23``)
     - D = 2, ``MIN_DURATION`` 0, ``REARM_LEVEL`` above ``ARM_LEVEL``, so
       firings come four cycles apart: with ``SINGLE`` set with ``ENABLE``
       in one write, exactly one pulse, at the first firing, 7 cycles after
       the zoom output (R48); with ``SINGLE`` at 0 a pulse at every firing;
       ``STATUS``, ``TRIG_INDEX``, ``RECORD_COUNT`` and the record equal in
       both runs
   * - ``single_control`` (``+test=registers,single_control +seed=4,21``)
     - a write of 3 over 1 while running leaves ``SINGLE`` and ``CTRL``
       reads 1 (R47); 1 over 3 leaves it set; the stopping write keeps it;
       set and clear while stopped; writes of bit 1 to other addresses leave
       it
   * - ``single_reset`` (``+test=core_reset,single_reset +seed=6,22``)
     - ``rst_n`` alone in mid-run with ``SINGLE`` set gives one more pulse
       (R50); a ``CTRL`` write in the first ``pclk`` cycle after that reset
       leaves ``SINGLE`` (R47); ``presetn`` alone clears it, in mid-run and
       while stopped

Each was seen to fail on a bad copy of the patched RTL, with the bench
alone (``-D folder=`` pointing the configuration at the bad copy): the gate
on the trigger removed, the load condition dropped, the gate also holding
the firing that sets the record's flag (the failure of R48), a write to any
address loading the bit, its reset lost, its read forced to 0 and its read
inverted. Every
one failed 1 to 4 of the 16 runs with a ``BENCH FAIL`` that names the
check.

The default mutant draw of the patched sources holds no mutant in the new
lines (29 of 30 and 20 of 20 caught), so further draws, ``--seed`` 1 to 55,
were run on the patched copy with the mutant check alone, and every draw
passed both bars. Together they hold 54 distinct mutants of the new logic
and of the transport register it feeds. One survived at first:
``write_word == word`` stuck at 1 in the load of ``ctrl_single`` (seed 33),
because a write to any address while stopped could then load the bit. The
test ``single_control`` gained writes of bit 1 to other addresses, and the
seed's rerun catches it. Two survive:

- ``ddc_regs.sv`` line 211, "bit 0 of a constant inverted" in the
  ``WORD_CTRL`` read item, was proved to change no output in seeds 7 and 34
  and survived seed 10, where its proof did not finish.
- ``pingtung_ddc.sv`` line 259, the ``clk`` reset stuck at 1 for the
  transport register alone (seed 14). It is released logic that the patch
  does not change. While the reset is asserted, the trigger register is
  cleared at the first edge and the port register is held at 0, so the
  transport register is 0 again two edges into any reset. Only an ``rst_n``
  pulse shorter than two ``clk`` edges would show it, and the interface's
  shortest reset is four, so no test within the interface can catch it. It
  stays a listed survivor, as the one in runs/mutants.rst does.

The released bench, unchanged, was run on the ECO by the same configuration
with ``-D source=.`` (``--only design,bench,gatesim``). On the patched
synthesis and on the ECO's final netlist it passed 22 of 24 runs. The two
that differ are the same run, ``test=registers,seed=4``, on each netlist:

.. code-block:: text

   BENCH FAIL [cycle 3489, 3101.4 ns] APB read 0x004: 0x00000002, expected 0x00000000, after: [1101.4 ns] registers: fields and reserved bits

The released test writes all ones to ``CTRL`` while stopped and expects the
reserved bit 1 to read 0, and with the ECO it reads ``SINGLE``. No other
check differs.

Checks of the ECO's layout
--------------------------

.. code-block:: text

   scan_shift_sim: PASS, 1024 bits through 8 chains
   check_spares: 649 of 649 spares intact, 11 taken by a change
   check_spares: PASS, 649 spares intact in build/b/eco_single/eco.def
   reset_x: PASS, out_valid, trig_out, pready and pslverr known in 1145 clk and 100 pclk cycles
   utilization: PASS, 56.12% within 0% to 100%
   vt_mix: PASS, SLVT 3.4%, RVT 92.0% of 46496 cells
   leakage: PASS, 0.0333 mW

The shadow flop now hangs on a leaf of the gated shadow clock, and the clock
report is unchanged: ``clk`` skew 30.5 ps and insertion 247.8 ps at SS,
port-register offsets within 13.3 ps.

DRC of the crossed windows
--------------------------

``scripts/eco_windows.py`` finds 26 nets whose wiring differs from the
base's, 17 rerouted and 9 new, crossing 18 of the 238 windows:

.. code-block:: text

   eco_windows: 18 windows of 238 crossed: c0r0 c1r0 c2r0 c2r1 c3r0 c3r1 c3r2 c3r3 c3r4 c4r0 c4r1 c4r4 c5r0 c5r1 c5r4 c5r5 c6r5 c7r5

The trial's 7 windows were all drawn by seed 7. These 18 take far longer.
``make eco-drc`` on the ECO's layout ran seeds 1 to 22, each PASS with no
marker judged, and 15 of the windows were drawn by seed 13. Three were still
undrawn after seed 22: c0r0, the die's south-west corner, where the write
data and reset nets run, and c3r3 and c3r4, over the record macro
``u_record.u_memory.u_low``, which the long net from cluster 1 north to the
transport gate crosses.

The deck's draw is not uniform. Over seeds 1 to 18, 195 of the 238 windows
were drawn at least once, where an even draw of 48 would leave about 4
undrawn. Of the 157 windows with no macro under them, 155 were drawn; of the
26 that macros cover by three quarters or more, 7 were. The windows over the
black-box macros, and the corner c0r0, are drawn rarely or never (by seed
22, 200 windows had been drawn), and the project cannot point the check at
a window. Seed 23 stopped when the machine's disk was full. Their DRC therefore stays open
on a 'tool:' row of ``signoff/pending`` (``eco-drc-b``), and the router's
checker, which the ECO stage runs on the whole layout and which finds no
marker, stands in for them. ``eco-drc`` goes on to its limit of 32 seeds
and fails if the three are still undrawn.

At seed 12 the window count stopped on a clip whose routing shapes split 672
to 560 between c25r2 and c26r2; the clip's centre now decides between the
two, and the check still fails on a clip centred in neither (seen with a
moved centre). The run went on from seed 12, keeping the seeds that had
passed on the same GDS.

What was run and what was not
-----------------------------

Run: the ECO stage, the ECO's whole sign-off (twice, the second with the
final testbench and ``--record``), the crossings check alone after its
entry was renamed, the released bench and gate-level runs on the ECO with
``-D source=.``, the scan shift simulation, the reset check, the spare
check, utilization, Vt mix, leakage, the clock report and ``eco-drc`` to seed
22 on its layout, the bench on seven bad copies of the patched RTL, and the
mutant check at seeds 1 to 55 on the patched sources. Not run: a timing
check of the taken spares in shift mode apart from the sign-off's, and the
trial ECO under the changed configuration (its design and synthesis now
come from the ECO's copy).
