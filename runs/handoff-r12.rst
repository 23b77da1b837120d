Hand-off views of release 1.2's layouts
=======================================

``make handoff`` wrote both variants' views from the final layouts of run
vt-floor-3 (commit 982184f) and read each Liberty model back at a small top
that holds the block alone. The same port paths were timed on the flat
routed netlist with its SPEF, one corner a session, as in runs handoff-1 and
handoff-b. The step fails when a path is missing, a line cannot be read, or
model and flat slack differ by more than 5 ps.

.. code-block:: text

   variant a
   handoff: every port path of the models within 5.0 ps of flat timing at SS and FF
   handoff: FF clock-to-output below SS at all 76 outputs, out_valid 225.67 against 407.94 ps
   handoff: PASS, 9 files in build/a/handoff
   variant b
   handoff: every port path of the models within 5.0 ps of flat timing at SS and FF
   handoff: FF clock-to-output below SS at all 76 outputs, out_valid 217.1 against 397.83 ps
   handoff: PASS, 9 files in build/b/handoff

Model slack against flat slack, in ps, per interface:

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Port
     - Check
     - Variant a, model / flat
     - Variant b, model / flat
   * - SS
     - adc
     - ``adc_data[5]``
     - setup
     - 560.23 / 559.27
     - 526.30 / 525.75
   * - SS
     - adc
     - ``adc_data[5]``
     - hold
     - -156.49 / -155.15
     - -125.37 / -124.65
   * - SS
     - stream
     - ``out_i[3]``
     - setup
     - 3.28 / 5.39
     - 44.26 / 45.44
   * - SS
     - stream
     - ``out_i[3]``
     - hold
     - 376.25 / 375.15
     - 342.76 / 342.15
   * - SS
     - trigger
     - ``trig_out``
     - setup
     - -143.56 / -141.95
     - -68.73 / -67.65
   * - SS
     - trigger
     - ``trig_out``
     - hold
     - 423.64 / 422.76
     - 367.21 / 366.60
   * - SS
     - apb
     - ``pwdata[7]``
     - setup
     - 4717.18 / 4717.27
     - 4700.88 / 4700.12
   * - SS
     - apb
     - ``pwdata[7]``
     - hold
     - -112.69 / -112.70
     - -78.46 / -77.29
   * - SS
     - apb
     - ``paddr[2]``
     - setup
     - 4687.34 / 4687.35
     - 4711.55 / 4710.78
   * - SS
     - apb
     - ``paddr[2]``
     - hold
     - -78.01 / -77.94
     - -87.63 / -86.44
   * - SS
     - apb
     - ``prdata[9]``
     - setup
     - 4270.73 / 4271.09
     - 4274.49 / 4276.20
   * - SS
     - apb
     - ``prdata[9]``
     - hold
     - 340.80 / 340.62
     - 346.90 / 346.00
   * - FF
     - adc
     - ``adc_data[5]``
     - setup
     - 561.07 / 560.08
     - 544.84 / 544.34
   * - FF
     - adc
     - ``adc_data[5]``
     - hold
     - -111.64 / -110.31
     - -94.18 / -93.50
   * - FF
     - stream
     - ``out_i[3]``
     - setup
     - 210.65 / 212.26
     - 233.89 / 234.81
   * - FF
     - stream
     - ``out_i[3]``
     - hold
     - 207.60 / 206.52
     - 186.74 / 186.24
   * - FF
     - trigger
     - ``trig_out``
     - setup
     - 95.64 / 97.15
     - 129.11 / 129.99
   * - FF
     - trigger
     - ``trig_out``
     - hold
     - 230.18 / 229.38
     - 201.27 / 200.77
   * - FF
     - apb
     - ``pwdata[7]``
     - setup
     - 4730.89 / 4731.08
     - 4721.17 / 4720.31
   * - FF
     - apb
     - ``pwdata[7]``
     - hold
     - -81.46 / -81.57
     - -67.55 / -66.38
   * - FF
     - apb
     - ``paddr[2]``
     - setup
     - 4717.41 / 4717.44
     - 4724.49 / 4723.63
   * - FF
     - apb
     - ``paddr[2]``
     - hold
     - -66.68 / -66.66
     - -70.25 / -69.08
   * - FF
     - apb
     - ``prdata[9]``
     - setup
     - 4479.14 / 4479.35
     - 4489.74 / 4491.05
   * - FF
     - apb
     - ``prdata[9]``
     - hold
     - 178.79 / 178.73
     - 173.37 / 172.42

The largest difference is 2.11 ps in variant a (``out_i[3]`` setup at SS)
and 1.71 ps in variant b (``prdata[9]`` setup at SS). Variant b's slacks
equal those of run handoff-b on every path, and variant a's equal run
handoff-1's except ``trig_out``, which moved by under 0.7 ps. The models
count a port's budget from the clock pin and not from the mean clock
arrival, so input hold and ``trig_out`` setup read worse here than at
sign-off, as in the earlier runs.

.. list-table::
   :header-rows: 1

   * - View
     - Variant a
     - Variant b
   * - ``pingtung_ddc.gds`` (kit cells merged, macros as empty cells)
     - 70.8 MB
     - 62.4 MB
   * - ``pingtung_ddc.lef``
     - 31.5 kB
     - 30.5 kB
   * - ``pingtung_ddc.v`` (netlist with scan)
     - 17.5 MB
     - 14.8 MB
   * - ``pingtung_ddc_SS.spef``, ``pingtung_ddc_FF.spef``
     - 54.1 MB each
     - 50.3 MB each
   * - ``pingtung_ddc_SS.lib``, ``pingtung_ddc_FF.lib``
     - 484.4 kB, 504.4 kB
     - 479.2 kB, 504.4 kB
   * - ``pingtung_ddc_func.sdc``, ``pingtung_ddc_shift.sdc``
     - 4.1 kB, 3.8 kB
     - 4.1 kB, 3.8 kB

Not checked: the GDS holds the macros as empty cells, because the kit has
no layout for them, and only one port path per interface is compared.
