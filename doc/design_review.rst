Pingtung-DDC design review
==========================

The plan was reviewed before design work, against the requirements and the
plan alone, and a second time later, which gave R18 to R21. The change to
five MACs per rail was reviewed on its own against the requirements, the
specification and the floorplan, which gave R22 to R26. Derivative B, which
holds the coefficient word in two 256x64 macros, brought R27 to R29 with its
plan, and its own review against the requirements, the specification and its
floorplan gave R30 to R35. A review of release 1.1 gave R36, the plan
for spare cells and metal-only ECOs in release 1.3 gave R37 to R46, and the
plan for the single-shot trigger of release 1.4 gave R47 to R50. Release
1.5's plan for derivative C, variant b's release 1.4 at 1.25 GHz, gave R51
to R57, and release 1.6's plan to gate C's macro clocks gave R58 to R63. Each finding below gives the failing case, its severity, the fix
that the design carries, and the test or run that covers it. A row whose
last column says "open" is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A smoother ``S += (P - S) >> k`` on a 32-bit S stalls up to 2^(k-1)
       from P, so after a burst the trigger never rearms and a steady level
       just above the arm threshold never fires.
     - serious
     - ``A += P - (A >> k)`` with k fraction bits, and ``S = A >> k``
       compared with the thresholds.
     - bench run ``smoother`` at k = 0, 12 and 15
   * - R2
     - The smoother as subtract, shift and add in series needs about 934 ps
       at SS against 889 ps.
     - serious
     - One carry-save three-input add and one adder, with k decoded from a
       static register.
     - routed setup slack at SS in sign-off, every path met (runs/signoff-2.rst)
   * - R3
     - With ``out_ready`` through a port register, a sample is lost when
       ready falls and sent twice when it rises.
     - serious
     - ``out_ready`` drives the stream's load enable and skid read directly.
     - bench run ``ready``; the port budget in sign-off's slack check
   * - R4
     - The throughput figure ``4*D*N/((N - 1)*D)`` reads 4.04 on a perfect
       run and 4.0 with one output lost.
     - serious
     - ``4*D*(N - 1)/(t_last - t_first)`` at D = 2, and the run fails unless
       no zoom input sample is lost.
     - bench run ``workload``, seen to fail with one output dropped
   * - R5
     - Synchronous reset behind clock gates leaves configuration X without
       an APB write, and a mid-traffic ``rst_n`` leaves the stream, smoother
       and run count as they were.
     - serious
     - Every gate enable includes the synchronized reset; resets held for
       four edges; state also cleared on enable.
     - four-state simulation after reset (``make reset-x``); bench runs
       ``core_reset`` and ``apb_reset``
   * - R6
     - ``rst_n`` alone resets the shadows to defaults while APB shows the
       old values and the enable stays 1, so the path fires at once.
     - serious
     - Shadows load whenever the ``clk`` side's synchronized enable is 0,
       including after ``rst_n``; configuration writes refused while enabled.
     - bench run ``core_reset``
   * - R7
     - ``rst_n`` clears a record read's holding register before ``pclk``
       samples it, and the read returns 0 with no error.
     - serious
     - Crossing data registers have no reset and are valid only under
       their handshake bit.
     - bench run ``record_reset``
   * - R8
     - A registered combining chain across the MACs takes M - 1 cycles, and
       at D = 2 the next block overwrites the partials.
     - serious
     - All M partials enter a pipelined adder tree in the same cycle.
     - bench runs ``workload`` (D = 2), ``odd_decim`` (D = 3 and 7) and
       ``mixed``
   * - R9
     - Port-register skew planned against the port registers' own mean
       fails against the mean over all ``clk`` registers.
     - serious
     - Balance the whole tree; no useful skew on port registers.
     - sign-off check clocks and ``scripts/clock_report.tcl`` at SS and FF
       (runs/signoff-2.rst)
   * - R10
     - The band between the coefficient macro and the banks holds 864 um2,
       against 1,300 to 1,600 um2 of MACs.
     - serious
     - MACs in the south band beside their banks; the middle band holds
       register rows and the broadcast wiring under a density cap.
     - ``flow/floorplan.tcl`` and ``scripts/check_floorplan.tcl``; the
       band's congestion in runs/route-1.rst
   * - R11
     - After a reset ends, ``out_valid``, ``trig_out`` and ``pready`` can
       move for two more edges.
     - minor
     - The interface document gives the edge counts; accesses decode from
       ``psel`` and ``penable``.
     - bench runs ``core_reset`` and ``apb_reset`` (access in the first
       cycle after each reset)
   * - R12
     - 4 KB of APB space cannot map the coefficient memory and the record,
       and the coefficient macro has no write mask.
     - minor
     - Address and data windows; coefficient words built in staging
       registers.
     - bench run ``registers``
   * - R13
     - A trigger soon after an enable leaves record entries unwritten.
     - minor
     - ``RECORD_COUNT`` of entries written since the enable.
     - bench run ``record``
   * - R14
     - Halfband 2 at 23 taps gives 54 dB at 0.375 of the output rate.
       Recomputed here, the plan's fix also misses: 23 taps give 59.5 dB at
       0.36, not 61.
     - minor
     - Passband edge at 0.355 of the output rate (399 MHz), which gives
       about 61.5 dB with 23 taps. The zoom filter passes at most 0.25, so
       nothing is lost.
     - ``scripts/design_halfbands.py --check`` in CI
   * - R15
     - A stall on ``out_ready`` moves the triggered sample's place in the
       stream.
     - minor
     - The place holds only while ``out_ready`` is 1; ``STATUS.STALL`` is
       sticky since the enable.
     - bench run ``ready`` reads the bit
   * - R16
     - The macros need 50 ps of hold at FF from a typical-only view, so
       800 to 1,600 hold buffers at their pins.
     - minor
     - Room kept beside the macro pins and counted in the cell budget.
     - hold slack at FF in sign-off (runs/signoff-5.rst); the flow inserts
       about 3,000 hold buffers, over the plan's estimate
   * - R17
     - Found at routing, after the review: the rotated coefficient macro's
       pins are 0.024 um squares on M4 under an M4 obstruction that covers
       the whole macro. On its side, M4 can reach them only wrong way, and
       every via's M4 enclosure overlaps the obstruction, so each of its 267
       pins leaves a router violation and the layout cannot pass routing,
       DRC or LVS.
     - serious
     - The macro stands upright at the east end of the zoom column, pins
       facing west, and the core is 84.24 um tall. The die grows to
       442.8 x 88.56 um (39,214 um2) against the specification's
       22,800 um2, and the starting utilization falls to 30.1% against 53%;
       both stay open. Three trials on the full layout with the macro on
       its side failed at its pins. A lower macro was not taken because
       the requirements fix one 256x128 coefficient memory.
     - runs pin-access and route-3 to route-5; sign-off routing, drc and
       lvs; ``make check-floorplan`` holds the orientation
   * - R18
     - At D = 2 the trigger fires, the record freezes, S falls below the
       rearm level and the trigger arms and fires again while software
       reads the 512 entries. If the record followed the rearm, it would be
       overwritten within 1 us and the reads would mix two events.
     - serious
     - Already held by the design: only the first firing after an enable
       freezes the record, and it stays frozen until the next enable. The
       interface document now says so and that a frozen record can be read
       while the data path runs.
     - bench run ``record_rearm``: all entries read with the data path
       enabled while the trigger fires again
   * - R19
     - The record reports only how many entries were written, so at D = 2
       without gaps, with a gap after the firing sample, or at D = 16,
       software cannot tell which entry belongs to the trigger.
     - serious
     - Already held by the design: ``TRIG_INDEX`` gives the firing
       sample's entry, and each entry is written in the cycle of its
       sample's trigger decision, so no later sample is in the ring then.
     - bench run ``trigger_entry``: D = 2 gapless, D = 2 with a gap after
       the firing sample, D = 16 with gaps
   * - R20
     - An ``rst_n`` pulse of four ``clk`` edges (3.6 ns) can fall between two
       ``pclk`` edges while a record read waits, so the ``pclk`` side never
       sees the reset and the read could complete with data from a record
       that restarted.
     - serious
     - Already held by the design: the ``clk`` side's reset flag stays set
       for 32 ``clk`` cycles after the reset ends, so the waiting access ends
       with PSLVERR, or with the right entry when it was answered first.
     - bench run ``reset_read``: 28 four-edge pulses swept over the read
   * - R21
     - The capture engine holds ``out_ready`` low, the stream keeps two
       samples, and software disables the data path. Clearing the stream
       drops ``out_valid`` before its sample is taken, which breaks
       valid/ready, and keeping it without a rule makes old samples the
       first of the next capture.
     - serious
     - Fixed: held samples stay valid through a disable or ``presetn``
       until taken, and ``STATE.DRAINED`` tells software when the data path
       has stopped and the stream is empty. Software waits for it before a
       new capture.
     - bench run ``stream_disable`` and a valid/ready assertion in every
       run
   * - R22
     - At M = 5 the ``workload`` run placed its thresholds on the output of a
       random filter of 2M taps, and the second burst came out about eight
       times weaker than the first, so the stimulus gave fewer than two
       triggers and the bench failed.
     - serious
     - Fixed in the testbench: the thresholds now follow the weaker burst.
       The design was not at fault.
     - bench run ``workload`` at M = 5, with its own guard that two
       triggers occur
   * - R23
     - The change to M = 5 edits RTL that was frozen at c824e0d, and every
       signed-off figure was for M = 4.
     - serious
     - The RTL is frozen again at 38d7e98 with the sizing rule as its
       reason (specification, section RTL freeze), and all figures come
       from layouts at M = 5.
     - the release's ``make signoff`` on a clean checkout
   * - R24
     - One bank per MAC gives five 128x64 banks and eight macros, where the
       requirements' memory list names four banks and seven macros for the
       planned M = 4.
     - minor
     - Written in the specification as a consequence of the sizing rule.
     - ``make check-floorplan`` counts one coefficient, five bank and two
       record macros
   * - R25
     - Five taps leave 0x064 to 0x07C unmapped, and the bench tried only
       0x064 and 0x07C. Bits 100 to 127 of a coefficient word are never
       reachable.
     - note
     - Already held by the design: unmapped words read 0 with PSLVERR and
       writes change nothing. Bits 100 to 127 are written as 0 and dropped
       on read.
     - bench run ``registers``: every unmapped tap, and read-back of a full
       100-bit word and of a word with only ``COEF_TAP[4]`` set
   * - R26
     - One ``bank`` select register drives the coefficient age decode of all
       five MACs, which could limit setup once routed.
     - note
     - None needed while it meets timing; a copy per MAC is the remedy.
     - sign-off slack at SS on the routed layout
   * - R27
     - Three pin-access trials with the 84 um coefficient macro on its side
       (the router's own access, an access via inside each pin, an M4 pad
       outside it) each fail the router's checker or the DRC deck's M4.W.5,
       so release 1.0 stands the macro upright and misses the outline
       (39,214 um2 against 22,800, 30% against 53%).
     - serious
     - Derivative B (variant b) holds the word in two ``fakeram_256x64``,
       42 um tall, which stand upright in the 5:1 core.
     - variant b's ``make signoff``: ``die_area_um2`` within 22,800 um2 and
       the starting utilization check within 50% to 56%
   * - R28
     - The DRC deck checks a fifth of the die's windows per run. In run
       route-4 the first draw missed the pin edge where every pin broke
       M4.W.5, so a systematic fault in an unsampled window can pass.
     - serious
     - The drc check runs at seeds 1, 2 and 3 on each release layout, and
       the windows that the draws covered together are recorded.
     - run drc-b: the drc check at seeds 1 to 3 on variant b's final layout;
       run drc-r12: the same on both variants' final layouts of release 1.2;
       run drc-r13: the same on release 1.3's
   * - R29
     - The locked per-macro power charges the pair of ``fakeram_256x64``
       2.4 mW against the requirements' 2.5 mW for the coefficient memory.
     - minor
     - Release 1.1 stated the difference beside variant b's IR estimate.
       The specification's limits now give each variant its own charges:
       variant b charges every ``fakeram_256x64`` 1.25 mW, so the pair
       carries the requirements' 2.5 mW and each record memory 0.05 mW more
       than its 1.2 mW. The specification states both variants' charges.
     - run power-r11: the sign-off power and ir checks pass on variant b
       under its own charges (86.3 mW, 1.96%), and the release 1.2 runs
   * - R30
     - The IR load of the pair is more than its charge: the drop adds each
       macro's Liberty power to its charge, and the kit gives a 256x64 the
       same clock energy and leakage as the 256x128, so the pair loads the
       grid about 3 mW more than the one macro did.
     - minor
     - The specification states the pair's load as its Liberty power plus
       the charge.
     - run ir-b: the macros' power and the worst drop on both supplies;
       run power-r11: the sign-off command's macro power of both variants
   * - R31
     - Lanes 0 and 2 got narrower placement boxes (10.5 and 11.7 um against
       about 14 um), because the pair's halo was counted twice and the first
       lane lost half the column channel, so they were the densest (74% and
       70% against about 60%).
     - minor
     - Every lane box has the same width: the first slot makes up for the
       channel and each bank stands one halo from its slot's end.
     - run place-b2: lane boxes 13.5 um wide, 13.0 um east of the pair
   * - R32
     - The trigger's port register left its box in detailed placement
       (16.8 um from ``trig_out``), and the box reached into the record
       macro's halo.
     - minor
     - The box is clipped to the macros' halos and kept through
       legalization.
     - floorplan check ``registers_trig_out`` on the detailed placement
       (run place-b2) and the register's place in the final layout
   * - R33
     - The mirrored coefficient macro stood half an M5 track off the phase
       that the mirrored record macros had taken through the DRC deck.
     - minor
     - It now sits on the record macros' 0.432 um grid.
     - run drc-b: windows over both pin faces of the pair
   * - R34
     - The specification placed the coefficient address and control
       registers in the channel between the macros; the layout puts them
       north of the pair, beside the phase counter.
     - minor
     - The specification describes the channel as built.
     - the channel's contents read from the final layout (run closure-b2)
   * - R35
     - The pending row of the project's own utilization check had a key in
       the sign-off command's NAME:CHECK form.
     - minor
     - The key is ``utilization-a``, without a colon.
     - ``make check-floorplan`` on variant a lists its utilization miss
       under that key
   * - R36
     - Vt recovery undid a batch only when the worst setup slack fell below
       5 ps, and so took variant b from +17.0 to +7.4 ps and variant a from
       +30.9 to +2.0 ps at SS, for 0.019 and 0.035 mW of leakage at TT, a
       few hundredths of a percent of the block's power. Both variants were
       within the Vt mix before the stage, and the macros' SS timing is an
       estimate from derated typical views.
     - serious
     - No swap may take an endpoint's SS setup slack below the smaller of
       its slack before the stage and 2% of the clk period (17.8 ps). The
       specification states the floor and its reason.
     - run vt-floor: slack, mix and leakage before and after the stage on
       both variants, and the release 1.2 runs
   * - R37
     - A spare flop with its clock on a tie cell, or open, stops the tree
       stage's chain re-link, fails the floorplan check as a flop on no
       chain, and on a chain with a tied scan enable it loads its tied D in
       shift, so every bit behind it reads constant.
     - serious
     - Spare flops are made at the start of scan stitching with the clock
       pin on their domain's port net, scan enable on the scan enable net
       and D tied. Stitching links them, and their links get ordinary hold
       repair. Only spare gates are tied at every input and left open.
     - run spares-b: the scan shift simulation through all eight chains and
       the whole sign-off in both modes on variant b with spares; release
       1.3's run of variant b
   * - R38
     - The DRC deck draws 48 of variant b's 238 windows, and repeats its
       draw when no wire moves, so an ECO that reroutes nets in two or three
       windows misses them all with a chance of about 50 to 65%.
     - serious
     - Every ECO lists the windows that its rerouted nets cross and runs the
       drc check at further seeds until each is drawn. An undrawn window
       keeps the ECO open.
     - run eco-trial: windows crossed, seeds run, each window drawn
   * - R39
     - On a 30 um grid a cell can lie 30 um of routing from a cluster, and
       the MAC lanes between banks are narrower than the pitch, so a lane's
       south end lies 35 to 50 um from a spare.
     - serious
     - Clusters along every narrow region between south-edge macros, a grid
       of at most 21 um elsewhere, and a cluster at any cell still over
       15 um away.
     - run spares-b: the distance from every placed cell to its nearest
       cluster in the final layout, by ``scripts/check_spares.py``
   * - R40
     - The Vt floor's 8 ps guard was measured on the release 1.2 layouts.
       Spares change placement, routing and the tree, so an endpoint whose
       excess grows past 8 ps ends under 17.8 ps while ``make signoff``
       still passes.
     - serious
     - The measurement is repeated on both variants, and the guard is
       raised where the excess passes 8 ps.
     - run vt-floor-r13: per-endpoint setup slack at sign-off before and
       after the stage, and the stage's own, on the release 1.3 layouts
   * - R41
     - The existing ECO stage runs between routing and Vt recovery and adds
       and resizes cells. A metal-only change there lacks the Vt swaps of
       the final layout, so base_layers fails.
     - minor
     - The metal-only ECO reads the final database after Vt recovery, the
       one that the sign-off configuration names, in a stage of its own.
     - run eco-trial: the frozen check against the released DEF
   * - R42
     - A trial that uses one spare gate leaves a spare flop's clock leaf,
       chain link and hold untested.
     - minor
     - The trial uses a spare gate in each column, a ``clk`` spare flop as
       a cloned register and a ``pclk`` spare flop, and runs the scan shift
       simulation on its layout.
     - run eco-trial: its sign-off and scan shift simulation
   * - R43
     - Spares in variant a would change the netlist and placement that the
       specification states are release 1.0's.
     - minor
     - Spares are a setting per variant, on in variant b only.
     - run release-a4: variant a's final layout is release 1.2's, byte for
       byte
   * - R44
     - The locked cell ceiling allowed a further factor of 1.5, so the
       synthesized netlist could hold 150,000 logic cells, not the 100,000
       that the limits and the README state.
     - minor
     - The specification's limits set ``size_ratio = 1.0``.
     - the size check of runs release-a4 and release-b3
   * - R45
     - The README read the budgets' 800 to 1,600 hold buffers as a plan for
       all hold buffers. That estimate is for the macro inputs alone, and
       all buffers fall within the 20% allowed for buffers, the tree and
       hold fixing over the synthesized cells.
     - minor
     - The README gives the figure as the budgets state it, with the
       classes on the new layout.
     - run spares-b: hold-buffer classes after global route
   * - R46
     - The README said that the testbench's pending list is the locked row
       ``*``, while the project holds no ``tb/pending``, which the sign-off
       command reads as an empty list.
     - minor
     - The README states the project's list as empty, narrower than the
       lock's.
     - the lock check of runs release-a4 and release-b3
   * - R47
     - ``CTRL`` can be written while the data path runs. A write of 3 over
       1 makes ``CTRL`` read 3 while the run stays not single-shot. After a
       reset of ``rst_n`` alone with ``ENABLE`` at 1, the shadow copies
       ``SINGLE`` until the synchronized enable rises, so a ``CTRL`` write in
       the first cycles after that reset can change ``SINGLE`` inside the
       last copy and make the run single-shot or not at random, while the
       crossing check still passes.
     - serious
     - A ``CTRL`` write loads ``SINGLE`` only if ``ENABLE`` was 0 before
       it, one more spare gate, so ``SINGLE`` changes only while the
       ``clk`` side copies it or in the write that starts the run.
     - bench test ``single_control`` (a write of 3 over 1, ``SINGLE`` with
       ``ENABLE`` in one write, a stop and a new ``SINGLE``) and
       ``single_reset`` (a ``CTRL`` write in the first ``pclk`` cycle after
       an ``rst_n`` reset with ``ENABLE`` at 1), on the patched RTL and the
       ECO's netlist; the crossings check of run eco-single
   * - R48
     - If the record set ``triggered`` from the firing decision rather
       than from the trigger register's output, the gate would withhold the
       first pulse too.
     - minor
     - The gate takes ``triggered`` as the record sets it, from the
       trigger register, and the bench shows that the first pulse passes
       where firings are closest.
     - bench test ``single_shot``: D = 2, ``MIN_DURATION`` 0,
       ``REARM_LEVEL`` above ``ARM_LEVEL``, exactly one pulse, 7 cycles
       after the zoom output of the first firing
   * - R49
     - The spare check fails on any connected spare, so on the ECO's
       layout, which becomes variant b's released design, it fails on the
       spares that the ECO took.
     - minor
     - The spare check of the ECO's layout is given the ECO's list of
       taken spares.
     - the step eco-check-spares of variant b's ``make signoff`` (run
       release-b4)
   * - R50
     - A reset of ``rst_n`` alone while ``ENABLE`` is 1 restarts the run
       and clears ``triggered``, so single-shot mode gives a second pulse
       without a new enable. Software can find ``SINGLE`` only by writing it
       and reading it back, and variant a reads it as 0.
     - minor
     - The interface states both.
     - bench test ``single_reset``: ``rst_n`` alone in mid-run with
       ``SINGLE`` set
   * - R51
     - Signed off through the shared configuration with ``-D variant=c``,
       C needs both the common limits, by the file's stem, and its own, by
       its name, in the lock check. The common file is read first, so its
       889 ps ``clk`` entry binds and a layout timed at 889 ps passes, and
       the bank charge is set twice.
     - serious
     - C has a configuration of its own, ``signoff/pingtung_ddc-c.toml``,
       which includes the locked ``pingtung_ddc-c.limits.toml`` and not the
       common limits.
     - C's sign-off sdc check, which holds the 0.8 ns period and targets of
       C's limits in both modes at every corner, and the lock check, which
       finds C's limits included and no other (runs c-6 and release-c1)
   * - R52
     - The modes of the shared design file read SDC files with
       ``create_clock -period 889`` and eight ``set_max_delay 889`` bounds
       (scan ports, resets, both crossing directions), so C would be timed
       at 889 ps. A copy with only the period changed would bound the
       crossings to 111% of C's period, and no limit would catch it.
     - serious
     - C has its own modes and SDC pair, with every bound written from one
       ``clk_period`` of 800 ps, and C's limits set ``max_delay_ns`` to
       0.800. The modes of variants a and b moved to
       ``signoff/pingtung_ddc.modes.toml``.
     - C's sign-off sdc (23 of 23), constrained and exceptions checks, every
       ``set_max_delay`` at 800 ps (``max_delays_ns`` 0.8, runs c-6 and
       release-c1)
   * - R53
     - A timing-agreement fix, a synthesis for 800 ps or an SDC edit in the
       shared flow moves variant b's Vt-stage decisions (5,489 batches
       against a 29.8 ps floor), so b's base DEF no longer matches
       ``eco/single/base.sha256`` and the ECO's metal no longer sits on its
       base. Variant a loses its release 1.2 layout the same way.
     - serious
     - Every setting of C stands in ``flow/settings_c.tcl`` and C's own
       constraints, which variant c alone reads. CI checks the synthesized
       netlists and placed DEFs of a and b against release 1.4's by hash,
       and ``make signoff`` keeps the final-DEF checks of both.
     - CI steps held-hashes-a and held-hashes-b, seen to fail on a changed
       DEF; the final-def step of variant a (run release-a6), eco-base of
       variant b (run release-b5) and base-b of derivative C (run
       release-c1), each PASS
   * - R54
     - The die can grow only 1.7% within 22,800 um2. Variant b fills 53.4%
       at the floorplan and 55.1% placed, so a synthesis for 800 ps that adds
       only 5% to the floorplan's area starts at about 56%, before the
       repair of a 60 ps deficit and the further hold buffers of faster
       cells.
     - serious
     - C's utilization at the floorplan is held to at most 56%. Vt swaps,
       which cost no area, come before sizing, and synthesis for 800 ps is
       used only where its area fits. The outline does not change, and a
       miss is reported with the area that it would need.
     - 54.2% at the floorplan, 55.22% placed and 57.03% final, with
       synthesis for 800 ps at 2.8% more cell area than variant b's (runs
       c-6 and release-c1)
   * - R55
     - Planned on the release 1.3 RTL, C would read ``CTRL[1]`` as 0, while
       variant b's released register map has ``CTRL.SINGLE``. Software
       written for b sets ``CTRL`` to 3 and gets a pulse at every firing,
       four cycles apart at D = 2, and the single-shot cases of release 1.4
       fail on C.
     - serious
     - C is built from variant b's release 1.4 sources, the locked RTL,
       model and testbench with the patches of ``eco/single`` applied to a
       copy, and is judged by that testbench.
     - bench 16 of 16, coverage 99.7% and 99.1%, mutants 29 of 30 and 20
       of 20 on C's sources, and gate-level simulation 24 of 24 with the
       single-shot cases on C's netlists (runs c-6 and release-c1; CI step
       function-c)
   * - R56
     - The plan gave 413 ps after the ADC bus and 283 ps before the trigger
       pin, but not the time after ``out_ready``, the one input without a
       port register: 800 - 400 - 27 = 373 ps, against 462 ps in variant b.
       Variant b's closest endpoint at release, ``u_stream.skid_q[9]``, is
       on that path, which therefore needs about 14% less delay, twice the
       7% of the register paths, and the stream's port registers take no
       useful skew.
     - minor
     - The specification states the 373 ps, and the path is timed first,
       on variant b's routed layout re-timed at 800 ps with the gap of every
       path group.
     - run retime-b800 (``out_ready`` -64.0 ps at 800 ps before C); C's
       closest sign-off endpoint is on ``out_ready``, +17.3 ps at
       ``u_stream.out_q[11]`` (runs c-6 and release-c1)
   * - R57
     - C's limits hold only the die area, so a die of 330 x 69 um passes
       while it stands 2 um taller than the slot, and neither the pins nor
       their order is checked.
     - minor
     - C's configuration has a [frozen] table against variant b's base
       final layout that keeps pins, pin order and outline.
     - C's sign-off frozen check: 0 changes of pins, pin order and outline
       against variant b's base (runs c-6 and release-c1)
   * - R58
     - The wrapper's gate is an ICGx1, and the clock-tree stage hangs a
       macro clock pin back on the net that it came from, which is now the
       gate's output with no buffer below it. At the 25 fF pin that gives
       about 228 ps of slew at TT and 371 ps at SS, and about 81 ps more
       delay at FF, which about 1,000 macro inputs would have to make up in
       hold buffers at bank pin faces already at 122 to 123% of capacity.
     - serious
     - The gate drives the macro through the macro's own clock buffer
       (gate, buffer, pin); the clock-tree stage takes the gate's clock
       input off the tree and hangs it where the buffer hung, one level
       higher. The clock report gives each macro clock pin's arrival
       against its own registers at SS and FF, and its slew.
     - C's clock report: macro pins 34 to 61 ps before the mean at SS, as
       release 1.5's buffers had them, slews 26 to 36 ps (runs g1, g3, g4
       and g7); sign-off clocks and electrical pass; hold buffers after
       global route 1,227 (261 at the macro inputs) on the release layout
       against release 1.5's 1,816 (384) (runs g7, release-c3)
   * - R59
     - With bank 2's ``wclk`` gate stuck open no port value changes, so the
       bench, the mutants and equivalence against the same RTL cannot find
       it; the open gate costs 2.7 mW, and two to five such gates would
       still pass an 81 mW target.
     - serious
     - Each changed wrapper asserts that a gated edge comes exactly when
       the macro's enable register is high, outside shift, in every bench
       run on the RTL. A project step holds each macro instance's power in
       the sign-off power report to the figure that its access count in the
       workload gives.
     - a copy with the banks' write gate enable tied high fails all 12
       bench runs, one with the high record macro's tied low 9 of 12 (run
       gate-faults); the power step fails on release 1.5's result and on a
       copy with one coefficient macro raised by 0.7 mW (run power-c), and
       passes with every macro within 0.005 mW (runs g1, g3, g4 and g7, release-c3)
   * - R60
     - The plan's gate rule contradicts itself: for an APB read of a frozen
       record entry its three phrasings pass one edge, two edges, or 30 to
       60 edges, and a bank ``rclk`` gate with ``read_pending`` in its
       enable passes 9 edges in 10 against 8 reads, so an exact edge check
       fails on a correct design.
     - serious
     - One rule: a gate's enable is exactly the register that drives the
       macro's own enable pin, with no capture, handshake or reset term.
       The macros hold their read data between their own edges.
     - the wrapper assertions in all 12 bench runs on C's patched sources,
       the record and reset runs among them; the four-state reset check
       (runs g1, g3, g4 and g7, release-c3)
   * - R61
     - Sign-off averages the whole workload run, with its reset,
       coefficient load, APB set-up and read-back with the banks idle, and
       a record that freezes after the trigger; its saving is about 27 to
       31 mW, not the steady stream's 22 mW, so an 81 mW target hides
       broken gates.
     - minor
     - The target is at most 72 mW on the sign-off figure, with C expected
       at 65 to 69 mW, and each macro's expected power comes from its
       access count in the workload run.
     - access counts and expected figures (run power-c, 65.05 mW
       expected); C's power in release-c3 and the per-macro step
   * - R62
     - C's limits hold no power goal, so a release run at 90 mW still gives
       SIGNOFF PASS.
     - minor
     - The target is the specification's, for a late change, so it stays
       out of the locked limits; a project step in C's ``make signoff``
       judges the total and each macro, and a miss stands in the pending
       list with its figure.
     - the ``power-budget`` step of C's ``make signoff`` (release-c3)
   * - R63
     - C's bench already has the twelve runs that sign-off allows, so edge
       checks cannot get a run of their own, and mutants cannot be steered
       into the changed wrappers.
     - minor
     - The checks are assertions inside the changed wrappers, checked by
       the existing runs; no claim is made about where mutants fall.
     - the bench on C's patched sources, 12 of 12 runs (runs g1, g3, g4 and g7,
       release-c3)
