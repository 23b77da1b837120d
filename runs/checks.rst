Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and failed,
as listed here. The bad inputs were made in scratch folders outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Bad input
     - Result
   * - ``scripts/design_halfbands.py --check``
     - a hand-edited tap; both copies of one tap edited alike; an
       unparsable line; a missing package
     - "package differs" with a symmetry error; 52.56 dB alias rejection;
       parse error; missing file, each exit 1
   * - Testbench throughput check (R4)
     - the workload expecting one output fewer
     - ``BENCH FAIL ... 3000 outputs from 6000 zoom input samples,
       expected 2999``
   * - Flow: constraint that matches nothing
     - an SDC query naming ``scan_in[9]``
     - the flow stops
   * - Flow: unconstrained endpoint
     - the input delay of ``rst_n`` removed
     - "1 unconstrained endpoints"
   * - Flow: illegal macro
     - a 1 um gap between the record macros
     - stops on a macro inside another's halo
   * - Flow: unconnected supply
     - VDD connected to the taps only
     - "39620 supply pins unconnected"
   * - Synthesis SLVT cap
     - the cap lowered to 1%
     - synthesis stops
   * - Equivalence
     - one AND2 changed to OR2 in the netlist
     - not equivalent, exit 1
   * - ``scripts/check_floorplan.tcl``
     - settings with the ADC pins on the north edge; no DEF named
     - both the settings and the pin checks fail; fails on the missing input
   * - ``scripts/check_floorplan.tcl``, core size
     - a floorplan sized at 25% utilization (core 89.10 um tall)
     - "core_size: FAIL 23.5% of the core, target 53%, core 89.100 um
       tall, 84.240 um holds the coefficient macro upright"
   * - Global route overflow gate
     - obstructions on M2 to M7 over x = 150 to 170 um
     - overflow of 20,156 tracks, exit 1
   * - Clock tree root check
     - a small design with its clock pin on the west edge
     - the stage stops
   * - ``scripts/clock_report.tcl``
     - one port register behind four added buffers; a missing database
     - +92.0 ps (SS) and +49.9 ps (FF) over the limit, exit 1; exit 1
   * - ``scripts/measure_utilization.tcl``
     - a range of 50% to 56% on a 33.5% layout; a missing database
     - exit 1 each
   * - ``scripts/measure_vt_mix.tcl``
     - half the cells swapped to SLVT; a missing database
     - SLVT 82.2%, RVT 12.5%, exit 1; exit 1
   * - ``scripts/measure_leakage.tcl``
     - a ceiling of 0.005 mW on a 0.0128 mW layout; a missing database
     - exit 1 each
   * - ``scripts/scan_shift_sim.sh``
     - one scan input tied to 0 in the netlist
     - 70 of 1,024 bits wrong in chain 1, exit 1
   * - ``scripts/merge_gds.py``
     - the SLVT cell GDS left out; macros not allowed as black boxes
     - 62 cells without a layout, exit 1; 2 macros without a layout, exit 1
   * - ``make reset-x``
     - copies of the RTL without the reset of ``trig_out``, of the stream's
       ``out_valid`` clear, and of ``pready``'s reset
     - ``trig_out is x at 2.667 ns``; 992 failures; ``pready is 1 at
       530.000 ns``
   * - ``make handoff`` corner comparison
     - the SS model given as the FF one
     - "out_valid leaves the clock in 313.21 ps at FF and 313.21 ps at SS"
   * - ``make handoff`` model against flat timing
     - the SS model read as the FF one; a SPEF with every capacitance
       times 4; a path left out of the flat table; an unparsable slack;
       constraints without the ADC budgets
     - 11 paths over the 5 ps tolerance, by up to 248 ps; 11 paths over,
       by up to 557 ps; missing path; parse error; no path found; exit 1
       each (run handoff-1)
   * - ``scripts/check_floorplan.tcl``, registers under their pins
     - the first outline placement, in which the ADC input registers, as
       top-level cells, stood in the channel between two columns
     - "registers_adc\_: FAIL cells on the adc_* nets lie 31.6 um from
       their pins on average, at most 15.0"
   * - ``scripts/check_floorplan.tcl``, columns
     - the detailed placement's DEF, from which the regions are removed
     - "columns: FAIL no region control, no region zoom, no region
       front_end"
   * - ``scripts/classify_hold_buffers.tcl``
     - a placed database, which has no hold buffers
     - "hold_buffers: FAIL, no hold buffer", exit 1 (run hold-1)
   * - ``scripts/path_groups.tcl``
     - a missing SPEF; constraints that cut the adder tree's paths
     - "FAIL, cannot read build/groups/missing.spef"; "FAIL, group adder
       tree matches no setup path", exit 1 each (run closure-1)
   * - ``scripts/marker_places.py``
     - a violations file with a line in another format
     - "marker_places: FAIL, line 1 not understood", exit 1
   * - ``scripts/check_floorplan.tcl``, trigger port register
     - variant b's first placement, before the port box
     - "registers_trig_out: FAIL the port register trig_out$_SDFF_PP0_ and
       1 cells after it lie at most 17.3 um from trig_out, limit 15.0"
   * - ``scripts/check_floorplan.tcl``, coefficient pair
     - variant b's placement against settings that ask for a 20 um channel
     - "coefficient_macro: FAIL ... channel 13.30 um"
   * - ``scripts/check_floorplan.tcl``, moved cells
     - variant b's placement against settings that move the NCO
       configuration copies into the control column
     - "columns: FAIL 128 of 41923 cells outside their column"
   * - ``scripts/check_vt_floor.py``
     - variant a's layout of run vt-floor-2; a missing timing table
     - "vt_floor: FAIL, 2 endpoints under their floor, 0 unmatched";
       "vt_floor: FAIL, [Errno 2] No such file or directory", exit 1 each
       (run vt-floor)
   * - ``scripts/drc_windows.py``
     - a folder without window clips
     - "drc_windows: FAIL, no window clips", exit 1 (run drc-b)

Testbench guards
----------------

The testbench also checks its own stimulus and model: that a run reached the
case it was written for, that the valid/ready rule holds at the port, that M
read from ``ID`` lies in 3 to 5, and that the model agrees with the examples
worked by hand. Each of these guards was seen to fail once, at M = 5, in a
scratch copy of the bench that takes the bad input behind one plusarg. With
no bad input, that copy passed all twelve bench entries exactly as the bench
does. The test that ran is given in parentheses, and the last three rows
need nothing but the plusargs shown. Every guard failed, so none is listed
as unchecked. Checks of the design's own responses (stream samples, trigger
timing, register values, APB completion) are not listed here, since the
mutant check is where they are seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Guard
     - Bad input
     - Message
   * - Coefficient words loaded before an enable
     - one word fewer loaded than D (``odd_decim``)
     - "bench: coefficient word 2 not loaded"
   * - Workload stimulus fires twice
     - ``ARM_LEVEL`` 0xFFFFFFFF ahead of the stimulus check (``workload``)
     - "bench: workload stimulus gives fewer than two triggers"
   * - Workload gives outputs to measure
     - the workload cut to three words (``workload``)
     - "too few outputs to measure throughput"
   * - Workload reaches two triggers
     - ``MIN_DURATION`` 65535 after the stimulus check (``workload``)
     - "fewer than two triggers"
   * - Odd D reaches a trigger
     - ``ARM_LEVEL`` 0xFFFFFFFF (``odd_decim``)
     - "no trigger at odd D"
   * - Random ``out_ready`` drops samples
     - ``out_ready`` held high (``ready``)
     - "no sample was dropped"
   * - Run before the single stall is clean
     - one stall request in that run (``ready``)
     - "bench: STALL expected clear"
   * - Single stall after arming happens
     - no stall request (``ready``)
     - "bench: one stall expected"
   * - Stream full before a disable
     - the disable 5 cycles after the enable (``ready``)
     - "bench: stream expected full"
   * - Stream full before the second core reset
     - words stopped and ``out_ready`` high (``core_reset``)
     - "bench: stream expected full"
   * - Halfband rounding stimulus self-check
     - words solved for the wrong NCO quadrant (``saturation``)
     - "bench: 80 of 600 words solved, 0 sums at a rounding half"
   * - Every stage saturates both ways
     - every ADC sample divided by 16 (``saturation``)
     - "bench: stage 1 never saturated both ways"
   * - Mixer never saturates
     - model table entry 255 raised to 4095 (``saturation``)
     - "model: mixer saturated"
   * - Mixer reaches full scale
     - every -2048 sample replaced by -2047 (``saturation``)
     - "bench: mixer never at full scale"
   * - Early trigger happens
     - ``ARM_LEVEL`` 0xFFFFFFFF (``record``)
     - "bench: early trigger expected"
   * - Trigger after a wrap happens
     - ``ARM_LEVEL`` 0xFFFFFFFF (``record``)
     - "bench: trigger after wrap expected"
   * - Steady level above ``ARM_LEVEL``
     - ``ARM_LEVEL`` equal to the steady power (``smoother``)
     - "bench: steady level not above ARM_LEVEL"
   * - Steady level less than 2^k above ``ARM_LEVEL``
     - ``ARM_LEVEL`` 0 (``smoother``)
     - "bench: steady level not just above ARM_LEVEL"
   * - Smoother pattern fires twice
     - pattern cut at 50 words (``smoother``)
     - "bench: k = 0 pattern fires 1 times"
   * - Trigger after the core resets
     - ``ARM_LEVEL`` 0xFFFFFFFF (``core_reset``)
     - "no trigger after the core resets"
   * - ``presetn`` meets a waiting access
     - ``presetn`` pulsed 40 pclk cycles after the setup phase (``apb_reset``)
     - "bench: access expected abandoned"
   * - ``rst_n`` sweep gives both outcomes
     - every reset 2,000 cycles late (``record_reset``)
     - "the resets did not cover both outcomes"
   * - Four-edge sweep gives every outcome
     - every reset 2,000 cycles late (``record_reset``)
     - "the four-edge resets did not cover every outcome"
   * - Rearm stimulus fires after a full ring
     - first quiet part cut to 100 words (``record_rearm``)
     - "bench: record_rearm stimulus does not fire twice after a full ring"
   * - Refused reads end before the trigger
     - reads started 3,000 cycles after the enable (``record_rearm``)
     - "bench: the refused reads ran into the trigger"
   * - Model freezes with the design
     - model ``POST_COUNT`` 511 against 60 in the design (``record_rearm``)
     - "bench: the record froze ahead of the model"
   * - Ring full at the freeze
     - first quiet part cut to 100 words, as for the rearm stimulus (``record_rearm``)
     - "bench: the ring was not full at the freeze"
   * - Trigger fires again during the reads
     - no loop of the bursts (``record_rearm``)
     - "only 1 trigger pulses while the record was read"
   * - Data path runs during the reads
     - ``CTRL.ENABLE`` cleared after ten reads (``record_rearm``)
     - "bench: the data path stopped during the reads"
   * - Trigger entry case fits the ring
     - ``POST_COUNT`` 500 (``trigger_entry``)
     - "bench: D = 2 with adc_valid high stimulus fires at output 124"
   * - Gap after the qualifying sample driven
     - gap placed after the last word (``trigger_entry``)
     - "bench: the gap after the qualifying sample was not driven"
   * - Model trigger entry matches the probe
     - qualifying output taken one later (``trigger_entry``)
     - "model: trigger entry 124, qualifying output 125"
   * - Model record count matches the probe
     - qualifying output taken one later, as above (``trigger_entry``)
     - "model: record count 125"
   * - Ring filled before the trigger entry cases
     - 300 words instead of 1,100 (``trigger_entry``)
     - "bench: the ring was not filled"
   * - reset_read stimulus fires
     - ``ARM_LEVEL`` 0xFFFFFFFF (``reset_read``)
     - "bench: reset_read stimulus never fires"
   * - Record freezes before each read
     - ``POST_COUNT`` 511 (``reset_read``)
     - "bench: the record did not freeze"
   * - Four-edge reset falls between pclk edges
     - a 20-edge reset (``reset_read``)
     - "bench: the reset pulse spans a pclk edge"
   * - Record read not abandoned
     - ``presetn`` pulsed during the read (``reset_read``)
     - "bench: the record read was abandoned"
   * - Four-edge sweep gives both outcomes
     - every reset ten pclk cycles late (``reset_read``)
     - "the four-edge resets did not cover both outcomes"
   * - Two samples held before a stop
     - ``out_ready`` left high (``stream_disable``)
     - "bench: 0 samples held, expected 2"
   * - Held samples taken after a stop
     - ``out_ready`` left low (``stream_disable``)
     - "bench: held samples were not taken"
   * - Retune changes the first samples
     - the same ``FTW`` (``stream_disable``)
     - "bench: the old and the new band give the same first samples"
   * - Samples logged after the retune
     - the log of taken samples off (``stream_disable``)
     - "bench: too few samples after the retune"
   * - One old sample held at the enable
     - two samples taken (``stream_disable``)
     - "bench: one sample expected held"
   * - Valid/ready assertion, ``out_valid`` held
     - ``out_valid`` forced low at the port in some cycles with ``out_ready`` low (``ready``)
     - "valid/ready rule: out_valid 0 after an edge with out_valid 1 and out_ready 0"
   * - Valid/ready assertion, sample held
     - ``out_i`` inverted at the port in some cycles with ``out_ready`` low (``ready``)
     - "valid/ready rule: sample changed from I 1080 Q 264 to I -1081 Q 264 without out_ready"
   * - M range check
     - ``ID[7:0]`` read as 8 (``registers``)
     - "MACS_PER_RAIL 8 outside 3 to 5"
   * - ID mark check
     - ``CTRL`` read in place of ``ID`` (``registers``)
     - "ID reads 0x00000000"
   * - Model check: rounding
     - no half LSB added in the model (``registers``)
     - "model: round_shift"
   * - Model check: sine table
     - every table value one higher (``registers``)
     - "model: sine table"
   * - Model check: mixer
     - I product shifted by 6 (``registers``)
     - "model: mixer -32768 96"
   * - Model check: DC through the halfbands
     - halfband 2 output one higher (``registers``)
     - "model: DC gives 1024 -2"
   * - Model check: power
     - Q*Q left out of the power (``registers``)
     - "model: power"
   * - Model check: zoom impulse response
     - taps read from the next age's slice (``registers``)
     - "model: impulse block 1 gives -16990"
   * - Model check: zoom output count
     - first block end of the model dropped (``registers``)
     - "model: zoom output count"
   * - Model check: smoother
     - k = 2 in the worked example (``registers``)
     - "model: smoother"
   * - Supported pclk range
     - ``+pclk_ns=200`` (``registers``)
     - "pclk period 200.0 ns outside the supported 10 to 100 ns"
   * - Test name
     - ``+test=nosuch``
     - "unknown test nosuch"
   * - Test list
     - ``+test=,``
     - "no test named"
   * - ``make held-hashes`` (CI step held-hashes)
     - one line appended to variant b's ``place_detail.def``; a hash list
       with one digit of a's placed DEF changed; a file the list does not
       name; a missing file; an unreadable line
     - "held: FAIL, build/b/flow/place_detail.def has sha256 4a5ac070...,
       not the release's 3fc3763b..."; "1 passed, 1 failed" in ``make ci``
       with the changed list; the others fail with their own line
   * - ``make held-final`` (variant a's final-def step)
     - one line appended to variant a's ``vt.def``
     - "held: FAIL, build/a/backend/vt.def has sha256 24ec1ef7..., not the
       release's 43918e8a..."
   * - ``scripts/check_spares.py``, taken spares counted apart
     - the ECO's layout without ``--used``
     - "FAIL, 30 faults" (with ``--used``: 638 intact and 11 taken)
   * - ``scripts/drc_windows.py`` from a seed's clip listing
     - an empty seed folder; a listing made for another grid; an unreadable
       line
     - each fails with its own line
   * - ``scripts/endpoint_agreement.py``
     - derivative C's routed layout timed on the router's own extraction
       (run agreement-c)
     - "agreement: FAIL, 1603 endpoints differ by more than 3.0 ps"
   * - Macro clock gate assertions in C's memory wrappers (R59, R63)
     - a copy of C's sources with the banks' write gate enable tied high;
       one with the upper record macro's gate enable tied low (run
       gate-faults)
     - "Assertion failed in ... u_bank.write_clock_edges" in all 12 bench
       runs; "... u_memory.macro_high_edges" in 9 of 12, the three others
       never reaching the upper record half
   * - ``scripts/check_power.py`` (C's ``power-budget`` step)
     - release 1.5's result; a copy matching the expectation with one
       coefficient macro raised by 0.7 mW; copies with a macro row, a table
       row or workload_ns removed, or a row made unreadable (run power-c)
     - "power: FAIL, 95.68 mW (at most 72.0), 0 of 9 macro instances within
       their expected power"; "8 of 9", the total passing; each of the
       others fails with its own line
   * - ``scripts/macro_accesses.py``, the cross-check with sign-off's
       activity
     - release 1.5's activity with the lower record macro's ``ce_in`` duty
       raised from 0.0554 to 0.0654
     - "macro_accesses: FAIL, 1 counts disagree with the activity", exit 1
   * - ``scripts/measure_leakage.tcl``, cells without Liberty
     - the SLVT libraries left out, on run g3's final layout
     - "leakage: FAIL, 1569 cells of 50 masters have no Liberty cell, such
       as INVx1_ASAP7_75t_SL"
   * - ``scripts/leakage_breakdown.tcl``, ``leakage_compare.py``
     - the SLVT libraries left out; no database; C's table against B's
       sign-off table (run leakage-bc)
     - each fails with its own line
   * - ``scripts/check_vt_floor.py``, output ports read
     - run g3's final layout with ``--floor 19.1``; with ``--guard 0.2``
       (run agreement-c16)
     - "8 endpoints under their floor"; "the stage reads more than its
       guard of 0.2 ps above sign-off"; on run g4, a copy of the table with
       ``trig_out`` at 10 ps fails on that port
   * - ``tests/state_skew_tb.sv`` (``make state-skew``)
     - the copy of variants a and c without ``patches/status/rtl.patch``,
       seeds 1 to 3 (run status-1)
     - "RUNNING and DRAINED both 1" at 5 to 15 pclk edges and in 1 to 7
       STATE reads of each seed and phase, then "state_skew: FAIL"; a phase
       whose skew never splits the two flags fails as well
   * - Bench tests ``status_firing`` and ``status_stop``, and the rule on
       every ``STATUS`` read
     - the same copies without the RTL mend (run status-1)
     - 3 of 21 reads "ARMED 0 with TRIGGERED 0"; 8 of 16 stops with a
       wrong ``STATUS`` (``RECORD_COUNT`` 160 with ``STATUS`` 0x1, expected
       0x9), each BENCH FAIL
