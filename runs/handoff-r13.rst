Hand-off views of release 1.3
=============================

``make handoff`` ran inside ``make signoff`` of runs release-a4 and
release-b3 (commit cd1f734) and wrote nine views of each variant. Each
Liberty model is written in a session with only its own corner loaded,
from constraints without driving cells, and read back at a small top that
holds the block alone. The same port paths were timed on the flat routed
netlist with its SPEF, one corner a session. The step fails when a path is
missing, a line cannot be read, or model and flat slack differ by more than
5 ps. Variant a's layout is release 1.2's, and its views gave the figures of
run handoff-r12 again. Variant b's are new, with its spares.

.. code-block:: text

   variant a
   handoff: every port path of the models within 5.0 ps of flat timing at SS and FF
   handoff: FF clock-to-output below SS at all 76 outputs, out_valid 225.67 against 407.94 ps
   handoff: PASS, 9 files in build/a/handoff
   variant b
   handoff: every port path of the models within 5.0 ps of flat timing at SS and FF
   handoff: FF clock-to-output below SS at all 76 outputs, out_valid 221.79 against 398.93 ps
   handoff: PASS, 9 files in build/b/handoff

Variant b's model slack against flat slack, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Port
     - Check
     - Model / flat
   * - SS
     - adc
     - ``adc_data[5]``
     - setup
     - 502.09 / 501.46
   * - SS
     - adc
     - ``adc_data[5]``
     - hold
     - -109.41 / -108.67
   * - SS
     - stream
     - ``out_i[3]``
     - setup
     - 35.77 / 36.93
   * - SS
     - stream
     - ``out_i[3]``
     - hold
     - 347.93 / 347.27
   * - SS
     - trigger
     - ``trig_out``
     - setup
     - -92.34 / -91.04
   * - SS
     - trigger
     - ``trig_out``
     - hold
     - 387.01 / 386.36
   * - SS
     - apb
     - ``pwdata[7]``
     - setup
     - 4688.86 / 4688.09
   * - SS
     - apb
     - ``pwdata[7]``
     - hold
     - -65.47 / -64.30
   * - SS
     - apb
     - ``paddr[2]``
     - setup
     - 4697.65 / 4696.87
   * - SS
     - apb
     - ``paddr[2]``
     - hold
     - -72.82 / -71.62
   * - SS
     - apb
     - ``prdata[9]``
     - setup
     - 4299.23 / 4300.93
   * - SS
     - apb
     - ``prdata[9]``
     - hold
     - 321.04 / 320.15
   * - FF
     - adc
     - ``adc_data[5]``
     - setup
     - 534.76 / 534.23
   * - FF
     - adc
     - ``adc_data[5]``
     - hold
     - -86.06 / -85.41
   * - FF
     - stream
     - ``out_i[3]``
     - setup
     - 226.28 / 227.16
   * - FF
     - stream
     - ``out_i[3]``
     - hold
     - 193.07 / 192.56
   * - FF
     - trigger
     - ``trig_out``
     - setup
     - 119.00 / 119.84
   * - FF
     - trigger
     - ``trig_out``
     - hold
     - 209.75 / 209.24
   * - FF
     - apb
     - ``pwdata[7]``
     - setup
     - 4713.31 / 4712.45
   * - FF
     - apb
     - ``pwdata[7]``
     - hold
     - -58.49 / -57.31
   * - FF
     - apb
     - ``paddr[2]``
     - setup
     - 4715.25 / 4714.40
   * - FF
     - apb
     - ``paddr[2]``
     - hold
     - -59.75 / -58.57
   * - FF
     - apb
     - ``prdata[9]``
     - setup
     - 4498.06 / 4499.33
   * - FF
     - apb
     - ``prdata[9]``
     - hold
     - 164.91 / 163.98

The largest difference is 1.70 ps (variant b, ``prdata[9]`` setup at SS)
and 2.11 ps (variant a, ``out_i[3]`` setup at SS). The views of variant b:
GDS 63.0 MB, LEF 30.5 kB, netlist 14.9 MB, SPEF 51.8 MB at each corner,
Liberty 476 kB at SS and 501 kB at FF, SDC 4.1 kB and 3.8 kB. The GDS holds
the macros as empty cells, as before.
