Mutant survivors
================

The sign-off command's mutant check passed from the first bench, with three
survivors of the 30 drawn mutants and one of the 20 in control logic. Each
got a closer look and, where one exists, a better test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 6
     - A low sum bit of halfband 1's carry-save tree stuck at 0
     - Caught. The ``saturation`` run now drives 600 words whose halfband 1
       sums land less than 8 above a rounding half, solved from the mixer
       and halfband formulas, and the mutant fails within about 10 outputs
       at seeds 1 to 8.
   * - 27
     - ``u_zoom.bank_phase[7]`` inverted
     - Survives, and changes no output. The bit drives only address bit 6
       of the delay banks, and one address register serves both the read
       and the write port, so reads and writes move to the same other word.
       A MAC uses a bank only once the bank has been written in the current
       run. A throwaway test at D = 129, 200 and 256 with a core reset in
       mid-block matched the design.
   * - 102
     - ``u_access.abort`` stuck at 0 after reset
     - Survives at the specified 100 MHz pclk. The clk side still refuses a
       stale request after a reset; the mutant only drops the report of it.
       ``STATE.CORE_RESET`` rises about 4 clk cycles earlier and stays high
       for at least 35 clk cycles, so the APB side always ends the waiting
       access with PSLVERR first. In a throwaway sweep the mutant showed
       only at pclk periods of 35 ns and more, where seven accesses hung.

After the change the check caught 29 of 30 and 19 of 20 in control logic.
The ``record_reset`` run also gained a loop of four-edge rst_n pulses at 64
points across a waiting record read, each followed by fresh reads that must
be refused or current, although it does not catch mutant 102.
