Power and IR drop of release 1.1 under each variant's charges
=============================================================

Run power-r11 ran the sign-off command's lock, power and ir checks on the
final layouts of release 1.1 (commit f7ee6b3, the layouts of runs release-a2
and release-b1, rebuilt at 8 threads with identical final DEFs), with the
configuration of commit 9b06701, which includes the common limits and the
variant's own charges:

.. code-block:: text

   signoff run signoff/pingtung_ddc.toml -D variant=a --only lock,power,ir --out OUT_A
   signoff run signoff/pingtung_ddc.toml -D variant=b --only lock,power,ir --out OUT_B

Each run had its own output folder. Both lock checks passed (3 of 3 items:
no locked file missing or changed, no pending row off the locked list, every
locked limits file of the name included).

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant a
     - Variant b
   * - Charges
     - ``fakeregfile_128x64`` 2.0 mW, ``fakeram_256x128`` 2.5 mW,
       ``fakeram_256x64`` 1.2 mW
     - ``fakeregfile_128x64`` 2.0 mW, ``fakeram_256x64`` 1.25 mW
   * - Power on the workload, TT
     - 84.69 mW
     - 86.27 mW
   * - of which macros
     - 55.35 mW
     - 58.59 mW
   * - Leakage, clock
     - 1.07 mW, 7.14 mW
     - 1.19 mW, 6.03 mW
   * - IR drop, VDD
     - 13.6 mV, 1.947%, at lane 0's bank
     - 13.4 mV, 1.913%, at lane 2's bank
   * - IR drop, VSS
     - 12.4 mV, 1.772%, at lane 0's bank
     - 13.7 mV, 1.962%, at lane 1's bank
   * - Verdict (limit 3%)
     - power PASS, ir PASS
     - power PASS, ir PASS

Variant a's charges are those that release 1.0 was judged with, and its
figures equal release 1.0's (84.7 mW, 1.95%, 13.6 mV in run release-1): its
layout and charges are unchanged. Variant b's power is 1.6 mW above variant
a's. Its macros take 3.2 mW more: each 256x64 has the 256x128's clock energy
and leakage in the kit's Liberty (review R30), so two of them give more than
the one, and each record memory is charged 0.05 mW more. Its standard cells
take 1.7 mW less (27.7 against 29.3 mW), with 1,076 fewer placed cells. The worst drop of both variants lies at
a delay-line bank, whose 2.0 mW charge is the largest per macro.

The command's notes, as on every run: activity comes from a run without cell
delays, so glitch power is left out, and the macros' power is only what
Liberty and the charges state, so power and IR drop are estimates.
