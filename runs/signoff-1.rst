First full sign-off
===================

The whole sign-off command ran on the layout of commit fc4678e, rebuilt from
synthesis to GDS in 8 minutes on 8 threads. It took 18 minutes and gave
SIGNOFF FAIL with 22 checks passed and 7 failed.

Failures and causes
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
     - Fix
   * - gatesim
     - ``read and write of word 50 in one cycle`` in every run from the
       random and all-ones starts
     - The delay-line model stopped with an error on a collision, which
       random flop states cause before reset has acted.
     - The model now returns the inverted word on a collision.
   * - crossings
     - ``u_control.u_cdc_config.in_reset (clk) to
       u_control.u_apb.u_core_reset_sync.stage1 (pclk)`` unlisted
     - The crossing list named the core reset synchronizer, while the
       clk side's reset state leaves from the stretched ``in_reset``.
     - The entry names ``in_reset``.
   * - electrical
     - ``4 ports meet logic with no buffer or pad between: adc_valid,
       presetn, psel, rst_n``
     - The flow placed no port buffers.
     - Placement buffers every port.
   * - routing, drc, lvs
     - 674 router markers, 2 DRC markers, 2 shorts
     - The rotated coefficient macro (see run route-1) and a few residual
       faults at the delay banks' pin faces.
     - Open.
   * - record
     - no row in runs/signoff.csv
     - first run
     - The next run records.

Passed: lock, placement, grid, size, design, structure, macros, bench,
coverage, equiv, parasitics, slack (setup +13.8 ps at SS, hold +4.7 ps at
FF), corners, rtl, exceptions, clocks, constrained, sdc, power, mutants, ir
(2.07%) and goals.
