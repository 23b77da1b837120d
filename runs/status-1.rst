Status registers: the mend, its tests and the new layouts (release 1.7)
======================================================================

Two faults of the status registers were found in every variant. ``STATUS.ARMED``
came from the envelope's arm state, which changes at the edge of the trigger
decision (cycle 5), while the record changes ``TRIGGERED``, ``FROZEN``,
``TRIG_INDEX`` and ``RECORD_COUNT`` one edge later, when it writes the sample's
entry. A ``STATUS`` read whose snapshot fell in that one cycle after the first
firing read ARMED 0 with TRIGGERED 0, and a stop that dropped the enable in
that cycle kept the arm state's step but not the record's. ``RUNNING`` and
``DRAINED`` change at one ``clk`` edge when ``rst_n`` starts or ends a reset
with ``CTRL.ENABLE`` at 1, and each crosses in its own synchronizer, so a
``pclk`` edge between their arrivals gave a ``STATE`` read of 0x7.

The mend (``patches/status/rtl.patch``) loads a copy of the arm state at the
record's edge, under its condition (entry valid and enabled), set by the
enable and cleared by ``rst_n``, and reads DRAINED as the synchronized drained
flag and not the synchronized running flag. A review of the RTL of all three
variants found no other software-visible register that reads values of
different stages of one sample or of separate synchronizers of related bits:
STALL and ``OVERFLOW`` update at one edge from one event, the record's status
values in one block, ``RECORD_IQ`` and ``RECORD_P`` come from one word, the
coefficient taps from one read, and ``CORE_RESET`` can read 1 beside either
value of RUNNING in normal operation. It also found that a stop in the cycle
between a firing and the record's write still lets the pulse leave on
``trig_out`` while ``TRIGGERED`` stays 0. ``trig_out`` is a pin, not a
register, and the interface document leaves it free whether a sample near a
stop reaches the trigger, ``trig_out``, ``STATUS`` and the record, so this was
left as it is and is listed as open.

Tests, before and after
-----------------------

The tests were run on copies of variants a and c with all their patches but
the RTL mend, and then with it, in the sign-off bench's simulator and in the
project's, which gave the same counts. ``state_skew`` was run at seeds 1 to 3,
with ``clk`` at 0.889 ns for a and 0.8 ns for c.

.. list-table::
   :header-rows: 1

   * - Test
     - a without the mend
     - a with it
     - c without the mend
     - c with it
   * - ``status_firing``, reads that break the rule
     - 3 of 21
     - 0
     - 3 of 21
     - 0
   * - ``status_stop``, stops with a wrong status
     - 8 of 16
     - 0
     - 8 of 16
     - 0
   * - ``state_skew``, drained late: edges apart / reads both 1 / edges
       both 1, seeds 1 to 3
     - 13/4/13, 13/6/13, 11/4/11
     - 13/0/0, 13/0/0, 11/0/0
     - 10/2/10, 11/4/11, 15/7/15
     - 10/0/0, 11/0/0, 15/0/0
   * - ``state_skew``, running late
     - 5/1/5, 12/5/12, 10/3/10
     - 5/0/0, 12/0/0, 10/0/0
     - 13/7/13, 14/4/14, 9/2/9
     - 13/0/0, 14/0/0, 9/0/0

Before the mend every ``status_firing`` sweep failed exactly at the edge after
the decision (``STATUS`` 0x8, 0x8, 0x8, 0x0, 0x3, 0x3, 0x3 over the seven
snapshot edges). The failing stops were the seven on a decision edge and one
two edges after the freezing sample (0x3 where 0xb was due).

Function checks on the patched copies (``make VARIANT=x function``): bench 12
of 12 runs in each variant, 12.3, 10.9 and 16.2 s of simulation for a, b and
c; coverage 99.72% of lines and 99.12% (a) or 99.13% (b, c) of branches;
mutants 29 of 30 and 20 of 20 in each, the survivor being the known
``bank_phase[7]`` mutant. Neither the default draw nor seeds 2 and 3 drew a
mutant of the new logic, so mutants were applied by hand in a scratch copy
and run in the project's simulator: ARMED not set at the enable, the enable
dropped from its load, its reset lost and its value inverted are each
caught by the bench, and DRAINED's mask inverted or made an OR by
``ready,stream_disable``. Two survive the sign-off bench: ``entry_valid``
dropped from the copy's load, which changes no output because the arm state
only changes one edge before ``entry_valid``, and the DRAINED mask removed,
which only a skew shows and which ``state_skew`` catches. Gate-level
simulation of the new tests was left to the sign-off runs below.

Layouts
-------

Each variant was laid out once, from the patched copy, with the flow and
settings of release 1.6 at 8 threads (``make VARIANT=x place cts groute route
eco vt gds``), and signed off in full with ``-j 4``: runs status-a1,
status-b1 and status-c1, on the tree of commit 3fab4ba. Synthesis gave 8,285
registers in a and 8,287 in b and c, one more than before (the ARMED copy).
Variant b now builds the single-shot trigger from its sources in a layout of
its own, with all its spares intact, in place of release 1.3's layout with
the metal-only ECO. The runs' first sign-off failed only the lock check, for
derivative D's locked limits file, which was then copied in, and in a and b
the record check (a: cell area 7,270.7 against the recorded 7,443 um2, wire
length 336,736 against 372,890 um; b: 1,876 excepted endpoints against 1,872,
the single-shot logic's, and wire length 303,677 against 312,920 um), and
in a the outline goal stays open as listed.
``runs/signoff.csv`` was renewed for a and b by a whole run with
``--record`` on the same layouts (runs status-a2 and status-b2: a SIGNOFF
OPEN on its outline goal alone, 27 passed; b SIGNOFF PASS, 28 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - a (status-a1)
     - b (status-b1)
     - C (status-c1)
   * - Setup at SS, func / shift
     - +20.0 / +464.2 ps
     - +13.6 / +359.9 ps
     - +19.1 / +255.0 ps
   * - Hold at FF
     - +7.5 ps
     - +6.8 ps
     - +8.2 ps
   * - Power on the workload, macros
     - 83.1 mW, 55.4 mW
     - 86.4 mW, 58.6 mW
     - 62.45 mW, 34.4 mW
   * - IR drop, worst rail
     - 2.00% (14.0 mV)
     - 1.96% (13.7 mV)
     - 1.27% (8.9 mV)
   * - Placed cells (synthesized)
     - 46,466 (42,379)
     - 46,479 (42,449)
     - 48,116 (43,525)
   * - Utilization at placement, final
     - 30.50%, 31.47%
     - 54.51%, 56.03%
     - 54.97%, 56.38%
   * - Vt mix, SLVT / RVT
     - 2.6% / 89.7%
     - 3.6% / 91.5%
     - 3.6% / 87.8%
   * - Leakage at TT, before and after recovery
     - 0.0318 / 0.0246 mW
     - 0.0473 / 0.0333 mW
     - 0.0482 / 0.0255 mW
   * - Clock skew, insertion at SS; port registers
     - 26.4 ps, 258.6 ps; 10.8 ps (44 ps window)
     - 34.6 ps, 242.8 ps; 16.0 ps (44 ps)
     - 46.8 ps, 244.1 ps; 21.5 ps (40 ps)
   * - Hold buffers after global route: macro, functional, shift
     - 1,090, 291, 334 (1,715)
     - 314, 587, 394 (1,295)
     - 212, 1,196, 508 (1,916)
   * - Spares
     - none
     - 664 in 47 clusters, all intact
     - 664 in 47 clusters, all intact
   * - Scan shift
     - 1,024 bits through 8 chains
     - 1,024 bits through 8 chains
     - 1,024 bits through 8 chains

C's power step passed (62.45 mW against 72, each macro within 0.006 mW of its
expected figure), and so did every other project check on the three layouts
but variant a's utilization, which fails as listed. Against release 1.6, b
lost setup margin (+13.6 against +30.8 ps on the ECO's layout) and C took
1,916 hold buffers after global route against 1,227, most of them
functional (1,196 against 532): C's layout is as sensitive to small netlist
changes as runs g5 to g7 showed. Its power moved by 0.1 mW.

Vt recovery's floor was checked on each layout against sign-off's slack of
the layout before recovery (``signoff run ... -D backend=FOLDER --only
slack`` on a copy of ``eco.def``, then ``scripts/check_vt_floor.py``), at
17.8 ps for a and b and 16 ps for C. Each passed: in a the closest endpoint
stands +2.19 ps over its floor, in b +0.26 ps (an output register of the
stream that was at 15.38 ps before recovery and 15.65 ps after), in C
+3.08 ps. The stage's agreement with sign-off, and so its guard, was not
measured again on these layouts.

Variant b, the trigger's port register
--------------------------------------

CI's floorplan check failed on run status-b1's placement (run release-b7):
the trigger's port register stood 17.4 um from ``trig_out``, over the 15 um
limit. Variant b now draws it and the inverter after it within 12 um of the
pin once the chains are stitched, as derivative C does, from
``flow/settings_b.tcl`` (commit 957fae3; both moved 5.44 um). Run status-b3
is the layout built again with it, and its sign-off with ``--record``, which
renewed b's figures in ``runs/signoff.csv``: SIGNOFF PASS, 28 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - status-b1
     - status-b3
   * - Setup at SS, func / shift; before Vt recovery
     - +13.6 / +359.9 ps; +13.4 ps
     - +30.8 / +373.7 ps; +31.9 ps
   * - Hold at FF
     - +6.8 ps
     - +8.3 ps
   * - Power on the workload
     - 86.4 mW
     - 86.7 mW
   * - IR drop, VDD / VSS
     - 1.91% / 1.96%
     - 1.92% / 1.96%
   * - Placed cells; utilization placed, final
     - 46,479; 54.51%, 56.03%
     - 46,753; 54.54%, 56.38%
   * - Vt mix, SLVT / RVT; leakage before and after recovery
     - 3.6% / 91.5%; 0.0473 / 0.0333 mW
     - 4.0% / 92.6%; 0.0824 / 0.0358 mW
   * - Clock skew, insertion at SS; port registers
     - 34.6 ps, 242.8 ps; 16.0 ps
     - 43.2 ps, 254.5 ps; 16.3 ps
   * - Hold buffers after global route: macro, functional, shift
     - 314, 587, 394
     - 394, 694, 419 (1,507)
   * - Farthest cell from a spare cluster
     - 15.3 um
     - 15.4 um
   * - Vt floor, closest endpoint over its floor
     - +0.26 ps
     - +12.98 ps

The floorplan check passes on the new placement (12.0 um), and every other
project check on the new layout passed.
