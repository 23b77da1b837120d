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
   * - Testbench stimulus for the halfband rounding case
     - a wrong rounding target
     - the stimulus self-check fails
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
