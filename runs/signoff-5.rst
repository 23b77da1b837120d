Sign-off with the ADC pins beside their registers
=================================================

After run signoff-4 the ADC pins were moved to 0.635 to 0.715 of the south
edge, where the front end's input registers land (run route-2). ``make
signoff`` then rebuilt commit 917e716 from synthesis to GDS, wrote the
hand-off views and ran the whole sign-off command with ``--record`` and the
project's own checks. The command gave SIGNOFF PASS with 28 checks passed
and six that had nothing to judge. The make summary reports one miss, the
placed utilization of 28.0% against the requirements' 53%, which is listed
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - Setup slack, func, SS
     - +9.8 ps
     - +8.7 ps
   * - Setup slack, shift, SS
     - +496 ps
     - +414 ps
   * - Hold slack, FF
     - +5.3 ps
     - +6.7 ps
   * - Port-register skew (sign-off)
     - 11.8 ps
     - 11.9 ps
   * - Router markers, DRC markers, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Power on the workload, IR drop
     - 72.6 mW, 2.10%
     - 72.7 mW, 2.11%
   * - Placed cells
     - 43,307
     - 43,461
   * - SLVT and RVT after recovery (project script)
     - 2.2%, 91.6%
     - 2.2%, 91.6%
   * - Standard-cell leakage at TT, before and after recovery
     - 0.0319, 0.0229 mW
     - 0.0284, 0.0215 mW

The router left no marker after detailed routing, so the ECO stage had
nothing to reroute. The recovery now times the extracted wires, since
extraction accepts the layout, and keeps 5 ps of setup slack; sign-off read
+8.7 ps. The clock report put the port registers within 9.2 ps of the mean
arrival at SS and 11.4 ps at FF. The DRC deck ran on 81 of the 405 windows.

Run time on the machine: 11 minutes for the flow from synthesis to GDS on 8
threads, 2.5 for the Vt recovery and 20 for the sign-off command on 12
cores. The command's lines and the make summary are in signoff-5.txt.

``make signoff`` on a fresh clone of commit 9d63a76, whose changes after
917e716 touch only comments and documents, rebuilt the same layout and gave
the same verdict and figures. Its record check passed against
runs/signoff.csv, and its lock check had nothing to compare, since the clone
stood outside the project's folder. The build took 6 minutes on 8 threads and
the sign-off command 29 minutes on 8 cores.
