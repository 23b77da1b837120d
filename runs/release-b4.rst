Release 1.4 sign-off of derivative B
====================================

Run release-b4 is ``make signoff VARIANT=b`` on a clean clone of commit
cee02ab, beside the specification's folder, with an empty build folder and
an empty HOME, at the default 8 threads, side by side with run release-a5.
It rebuilt every stage of the base from synthesis to GDS (411 s) and signed
it off (1,389 s), ran the project's checks on the base, then checked the
base's hash, built the ECO ``single`` with its synthesis (86 s), wrote the
hand-off views from the ECO's layout (40 s), signed the ECO off under its
own configuration (916 s) and ran the checks on its layout, ``eco-drc``
last. Its lines are in ``runs/release-b4.txt``.

.. code-block:: text

   SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco-base  PASS  eco: PASS, build/b/backend/vt.def is the base of eco/single (sha256 190c8cc88bad1ef0...)
   SIGNOFF PASS pingtung_ddc-b-eco-single: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen  4 of 4 items passed
   PASS  goals   5 of 5 items passed
   PASS  record  17 of 17 items passed
   eco-drc   FAIL     seeds 1 to 20 each PASS, 0 markers judged; 3 of 18 windows undrawn (c0r0 c3r3 c3r4);
                      seed 21 stopped when the machine's disk was full
   signoff: NOT SIGNED OFF, 1 of 22 steps did not pass

The base is release 1.3's final layout, byte for byte, and its sign-off
repeats run release-b3's figures. The ECO's DEF is byte for byte the one of
run eco-single (sha256 ``e4c696bd...``), so its record check passed against
the figures that run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.3)
     - Release 1.4, with the ECO
   * - Setup at SS, func and shift
     - +30.1 ps, +362.8 ps
     - +30.8 ps, +362.8 ps
   * - Hold at FF, func and shift
     - +6.4 ps, +6.4 ps
     - +6.4 ps, +6.4 ps
   * - Power on the workload, IR drop
     - 86.6 mW; VDD 1.91%, VSS 1.96%
     - 86.6 mW; VDD 1.91%, VSS 1.96%
   * - Cells, utilization, Vt mix, leakage at TT
     - 46,496; 56.12% final; SLVT 3.4%, RVT 92.0%; 0.0333 mW
     - the same: no cell added, moved, resized or swapped
   * - Spares
     - 649 intact
     - 638 intact, 11 taken (``eco-check-spares`` given the ECO's list)
   * - Scan shift, reset check
     - 1,024 bits through 8 chains; outputs known after both resets
     - the same, on the ECO's netlist and the patched RTL
   * - Hand-off views
     - 
     - nine, from the ECO's layout; models within 1.70 ps of flat timing
   * - DRC
     - seeds 1 to 3 each PASS (run drc-r13)
     - seeds 1 to 20 each PASS with 0 markers judged; 3 of the 18 windows
       that the ECO's wiring crosses still undrawn

The last step, ``eco-drc``, runs the sign-off's drc check at seeds 1, 2, 3
and on until every window that the ECO's rerouted nets cross has been drawn.
The deck draws 48 of the 238 windows at each seed, the same ones for a seed
on every layout of this die (seeds 1 and 2 drew the same windows on the base
GDS of run drc-r13 as on the ECO's). Each seed took 4 to 10 minutes beside
the other runs. Seeds 1 to 20 passed with no marker judged and drew 15 of
the 18 windows by seed 13. At seed 21 the machine's disk was full, and the
sign-off command could not write a clip (errno 28), so the step failed and
the run ended with one step not passed, 10,613 s after it started:

.. code-block:: text

   eco_drc:   SIGNOFF FAIL pingtung_ddc-b-eco-single (not signed off): 0 passed; failed: drc
   error run: signoff itself failed (RuntimeError("Write error on file: ...drc_seed21/drc//window23.gds (errno=28) ..."))
   signoff: NOT SIGNED OFF, 1 of 22 steps did not pass

The full disk came from earlier runs' folders on the same machine. They were
removed, and ``make eco-drc`` was started again in the same checkout, where
it keeps the seeds that passed on the same GDS and goes on from seed 21.
It drew c0r0 at seed 26, passed every seed to 32 with no marker judged,
and failed at that limit with c3r3 and c3r4 over the record macro undrawn
(``runs/release-b4-drc.txt``). Run eco-single draws the same windows on a GDS streamed from the same
DEF (the two files differ only in the dates of their library and structure
records), and there seeds 1 to 22 passed with the same three windows
undrawn, c0r0, c3r3 and c3r4; together the 22 seeds drew 200 of the 238
windows. The deck's draw favours windows with routing and reaches those
over the black-box macros rarely or never (run eco-single), so the three
stay open on the 'tool:' row ``eco-drc-b`` of ``signoff/pending``, and the
step is expected to fail at its limit of 32 seeds.

Variant b and its ECO have no pending row in the sign-off command's keys.
The lock check passed on both configurations with the locked RTL (39
files).
