# Pingtung-DDC

Pingtung-DDC is the trigger path of a real-time spectrum analyzer's
acquisition ASIC. It takes four real 12-bit ADC samples per cycle of a
1.125 GHz clock (4.5 GS/s), tunes a band to baseband with a block-parallel
NCO and four mixer lanes, decimates it by 4 in a halfband pair and by D (2 to
256) in a zoom decimator with five complex MACs per rail, and raises a
trigger when the band's smoothed power stays above a threshold for a minimum
number of samples. Filtered samples leave on a valid/ready stream, and a
512-sample pretrigger record is read over APB. It is one flat ASAP7 block in
two variants, which differ only in the coefficient memory. From release 1.4,
variant b's trigger can be made single-shot (`CTRL.SINGLE`), a change made
in metal alone on its release 1.3 layout.

## Variants

Release 1.4 is made from commit cee02ab (runs release-a5 and release-b4,
`make signoff` on a clean checkout of that commit for each variant). The
commits after it change only records and documents.

**Variant b, derivative B: SIGNOFF PASS for the base and for the ECO (run
release-b4, commit cee02ab); the ECO's DRC of every window that its wiring
crosses stays open on a 'tool:' row, since the deck's draw reaches three of
its 18 windows rarely or never.**
Variant b's release 1.4 is release 1.3's final layout with the metal-only
ECO `single`, which adds the single-shot trigger `CTRL.SINGLE`
(doc/interface.rst, section Single-shot trigger). `make signoff` rebuilds
the base, checks that its final DEF is release 1.3's byte for byte, signs it
off, then builds the ECO from 11 spares of the control column, signs it off
under its own configuration and writes the hand-off views from its layout.
Both sign-off runs give SIGNOFF PASS, and every project step but the last
passed. No cell was added, moved or resized, so the base layers, pins and
outline are release 1.3's. Derivative B meets the specification's outline,
with 638 spare cells left. Its coefficient memory is two `fakeram_256x64`, which stand upright side by side
in the zoom column, so the block has nine macros. This differs from the
requirements' memory list, which names one `fakeram_256x128` and seven
macros. The die is 334.8 x 66.96 um (22,418 um2) at 53.4% starting
utilization.

![Variant b: final layout of run release-b3, the base of release 1.4, drawn by make doc-pictures](doc/layout_b.png)

**Variant a, release 1.0's design: SIGNOFF OPEN (run release-a5, commit
cee02ab).** Variant a meets the requirements' memory list in its
coefficient memory, one `fakeram_256x128`, but misses the outline. The 84 um
macro must stand upright, because on its side no pin access passed the
router's checker and the DRC deck (runs route-3 to route-5), so the die is
442.8 x 88.56 um (39,214 um2) against the specification's 22,800 um2 and the
starting utilization is 30.1% against 53%. Every other check of the sign-off
command passes. It is not signed off. Its final layout is release 1.2's,
byte for byte, and it has neither spare cells nor `CTRL.SINGLE`: its
`CTRL[1]` reads 0 and ignores writes.

![Variant a: final layout of run release-a3, drawn by make doc-pictures](doc/layout_a.png)

Both variants have five delay-line banks, where the requirements' memory
list, written for the planned four MACs per rail, names four (review finding
R24), so variant a has eight macros and variant b nine. The variant is
chosen by a define in its design file (`designs/a.json`, `designs/b.json`),
and the RTL builds variant a when neither is given.

### Changes since release 1.3

- `CTRL.SINGLE` (bit 1, variant b): with it set, `trig_out` pulses only for
  the first firing after an enable, the one that freezes the record. A
  `CTRL` write loads it only while `CTRL.ENABLE` is 0 (review R47), and the
  `clk` side copies it with the configuration.
- The released RTL is now locked. The change is the ECO `single`: patches
  of the RTL, the model, the testbench and variant b's design file in
  `eco/single/`, which make applies to a copy, and a metal patch that maps
  the changed cones onto 11 spares by hand. The patched sources are
  synthesized at release settings for the ECO's equivalence check, and
  `make eco-function` (part of `make ci`) runs the bench, coverage and
  mutants on them.
- The ECO's sign-off (run eco-single) proves every register of its layout
  against the patched synthesis and the patched RTL, passes the crossing
  check with a qualified entry for the new bit, and holds the base layers,
  pins, pin order and outline to release 1.3's with no cell added and 26
  nets rerouted, the patch's own count.
- `make signoff` of variant b builds the base, checks its hash against
  `eco/single/base.sha256`, signs it off, then builds, signs off and checks
  the ECO, and writes the hand-off views from the ECO's layout. Variant a's
  `make signoff` runs the same steps as before.
- `eco-drc` may take up to 32 seeds, since the ECO's wiring crosses 18 of
  the 238 windows, and `scripts/drc_windows.py` decides a clip whose
  routing shapes split closely between two windows by its centre.
- Review findings R47 to R50 and their coverage are in the review table.

## Targets and results

Each variant's figures come from its release run on commit cee02ab,
variant a's from run release-a5 and variant b's from the ECO's sign-off and
checks in run release-b4 (the sign-off command's `report.json`, or the
project's own script where the source column names it, run on the same
layout), unless a cell names another run. Variant a's final layout is
release 1.2's, so its figures are those of run release-a3. Variant b's
figures on the base layout, where they differ, are those of run
release-b3. The SRAM macros have typical-only timing views, derated by 10% at SS
and FF, so every figure that involves a macro path is an estimate, and so
are power and IR drop, which rest on the planned macro power.

| Target | Specification | Variant a (run release-a5) | Variant b with the ECO (run release-b4) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +25.5 ps (func), +514.0 ps (shift); +30.9 ps before Vt recovery (run vt-floor) | +30.8 ps (func), +362.8 ps (shift); +30.1 ps on the base, +30.0 ps before Vt recovery (run vt-floor-r13) | sign-off slack |
| Hold at FF | 8 ps uncertainty | +7.1 ps (func and shift); +7.1 ps before Vt recovery | +6.4 ps (func and shift), on a spare flop's chain link, as on the base; +6.4 ps before Vt recovery | sign-off slack |
| Vt recovery's setup floor | each endpoint at the smaller of its slack before and 17.8 ps | met, 7.7 ps to spare at the closest endpoint; the stage reads at most 3.8 ps above sign-off, within its 8 ps guard (run vt-floor-r13) | met, 12.3 ps to spare at the closest endpoint; the stage reads at most 10.7 ps above sign-off, within its 12 ps guard (run vt-floor-r13) | `scripts/check_vt_floor.py` |
| APB clock | 10 ns, asynchronous, 300 ps uncertainty | met in both modes | met in both modes | sign-off slack |
| Port budgets | ADC in 360 ps, stream 400 ps, trigger out 490 ps, APB 5 ns | met | met | sign-off slack, sdc |
| Port registers against the mean clock arrival | within 44 ps | 12.2 ps; 9.8 ps SS, 6.4 ps FF | 12.1 ps; 13.3 ps SS, 7.4 ps FF | sign-off clocks; `scripts/clock_report.tcl` |
| Clock skew, insertion, slew | slew 60 ps | 28.3 ps, 266 ps, 20.3 ps | 30.5 ps, 248 ps, 24.4 ps | `scripts/clock_report.tcl` at SS; sign-off clocks (slew) |
| Throughput | at least 4.0 ADC samples per cycle | 4.0 | 4.0 | bench workload run |
| Trigger latency after the zoom output | at most 9 cycles | 7 | 7 | bench workload run |
| Macros | seven in the requirements' list | 8 | 9 | sign-off macros |
| Placed cells | about 50,000 (ceiling 100,000) | 47,551 (42,509 synthesized) | 46,496 (42,430 synthesized; 42,508 from the patched sources), 638 of them unused spares | sign-off placement, size |
| Outline | 5:1, die at most 22,800 um2 | **442.8 x 88.56 um, 39,214 um2 (missed, listed)** | 334.8 x 66.96 um, 22,418 um2 | sign-off goals |
| Utilization | 53% at the start | **30.1% at the floorplan, 30.6% placed (missed, listed)**, 31.9% final | 53.4% at the floorplan, 55.1% placed, 56.1% final | `scripts/measure_utilization.tcl` |
| Static IR drop per rail | 3% | VDD 1.95% (13.6 mV), VSS 1.77% (12.4 mV) | VDD 1.91% (13.4 mV), VSS 1.96% (13.7 mV) | sign-off ir |
| Power on the workload | none | 84.7 mW, of which macros 55.3 mW | 86.6 mW, of which macros 58.6 mW; clock tree cells 6.29 mW | sign-off power |
| Macro charges | per master, in each variant's limits | banks 2.0 mW, 256x128 2.5 mW, 256x64 1.2 mW | banks 2.0 mW, 256x64 1.25 mW | the specification's limits |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 4.1%, RVT 92.6% (11.6% and 75.7% before) | SLVT 3.4%, RVT 92.0% (7.2% and 82.2% before) | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0727 mW before, 0.0409 mW after | 0.0507 mW before, 0.0333 mW after | `scripts/measure_leakage.tcl` |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | 99.7% and 99.1% on the patched sources | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) on the patched sources; further draws for the new logic (run eco-single) | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved | proved, the ECO's layout against the patched synthesis and the patched RTL, 8,330 of 8,330 registers each | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | none; DRC at seeds 1 to 3 each PASS, 174 of 405 windows together (run drc-r13) | none; DRC at seeds 1 to 3 each PASS, 105 of 238 windows together (run drc-r13); on the ECO's layout seeds 1 to 18 each PASS, 15 of the 18 windows that its wiring crosses drawn, 3 open on a 'tool:' row (run eco-single) | sign-off routing, drc, lvs; `make eco-drc` |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | models within 2.11 ps of flat timing (run handoff-r13) | from the ECO's layout, models within 1.70 ps of flat timing (run release-b4) | `make handoff` |
| Scan | eight chains, full scan | 7 x 1,122 or 1,123 on clk, 428 on pclk | 7 x 1,128 or 1,129 on clk, 433 on pclk, spare flops included | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | never unknown | known after both resets | known after both resets | `make reset-x` |
| Hold buffers | budgets: 800 to 1,600 at the macro inputs; all buffers, the tree and hold fixing within 20% over the synthesized cells | macro 1,518, functional 439, shift 394 in the final layout (run release-1); placed cells 11.9% over synthesized | macro 243, functional 451, shift 389 after global route (run spares-b); placed cells 8.1% over synthesized, spares aside | `scripts/classify_hold_buffers.tcl` |
| Spare cells | about 1 to 2% of placed cells, no cell more than about 15 um from a cluster | none | 649 in 46 clusters (1.4%), farthest cell 15.5 um; 11 taken by the ECO, the other 638 intact | `scripts/check_spares.py` |
| Metal-only ECO | own sign-off, base layers frozen, every crossed window drawn | none | `single`: SIGNOFF PASS, 0 cells added, 26 nets rerouted, 11 spares taken, 15 of 18 crossed windows drawn, 3 open on a 'tool:' row (runs eco-single, release-b4); trial: SIGNOFF PASS, 22 nets rerouted (run eco-trial) | sign-off frozen, goals; `make eco-drc` |

## Using it

You need the machine's sign-off command (`signoff`), which alone signs the
design off, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, ImageMagick,
Verilator, Icarus Verilog and Python 3 with SciPy (installed by CI) do the
rest.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both variants (below) |
| `make place`, `cts`, `groute`, `route`, `eco`, `vt`, `gds` | The flow stage by stage; each stage reruns only when the content of its inputs changes. `make spares` runs the spare stage alone |
| `make check-spares` | The spares of the final layout against the spare stage's listing, and each cell's distance to its nearest cluster |
| `make eco-metal ECO=NAME`, `eco-checks`, `eco-drc`, `eco-picture` | A metal-only ECO of variant b from `eco/NAME` (`single` when ECO is not given), its scan and spare checks, DRC until every window that it crosses is drawn, and a picture of its region; its sign-off is `signoff run signoff/pingtung_ddc-eco.toml -D eco=NAME` (`eco/README.rst`) |
| `make eco-function` | The bench, coverage and mutant checks on the patched sources of variant b's release ECO |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC of both modes, in `build/VARIANT/handoff`, with the models checked against flat timing |
| `make picture` | The placed design with its units' columns coloured, and the final layout |
| `make doc-pictures`, `doc-eco-picture` | The same pictures scaled to 1600 pixels, and the picture of the release ECO's region, written to `doc/` for this README |
| `make held-hashes` | Detailed placement, then the synthesized netlist and placed DEF of variant a or b held to release 1.4's by their hashes in `flow/release.sha256` |
| `make signoff` | Every stage from a clean checkout, the whole sign-off command and the project's own checks; for variant a also its final DEF held to release 1.2's, for variant b the release ECO, its own sign-off and checks, with the hand-off from its layout, and for variant c first variant b's base, which must be release 1.4's |

Every target takes `VARIANT=a` (the default) or `VARIANT=b` and builds in
`build/VARIANT`. `build/` should be a link to a folder outside the checkout
(for example under /var/cache), since the databases are large.

`make ci` (about 12 minutes) runs, for each variant, the sign-off command's
lock, design, bench, coverage and mutant checks on the variant's RTL, the
flow through global placement, the spare stage and scan stitching with the
floorplan, scan and constraint checks, detailed placement with the hash
check of `make held-hashes`, and equivalence of the stitched netlist with
the RTL, beside the halfband design check and the function checks of the
ECO's patched sources. It does not route either variant or run the whole
sign-off, which `make signoff` does.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic,
  pipeline, clocking, floorplan and RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, registers, clocks and
  resets, and the outcome of every request that can meet another.
- [doc/integration.rst](doc/integration.rst): outline, pins, supplies,
  clocks, port budgets, resets, scan chains, spare cells, metal-only ECOs
  and hand-off views for the top level.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each.
- [eco/README.rst](eco/README.rst): how to write and run a metal-only ECO.
- [runs/](runs/): the run table and a record of each run that decided
  something.

![Variant a: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_a.png)

![Variant b: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_b.png)

## Closed and open

Variant b's release 1.4 has SIGNOFF PASS for both its base and its ECO in
run release-b4, and every step of its `make signoff` passed except the
last, `eco-drc`, which had not drawn three of the ECO's 18 windows by seed
20 and then stopped on a full disk (below).
That step stays open on the 'tool:' row `eco-drc-b`, and the router's
checker, which finds no marker on the ECO's layout, stands in for those
windows. Release 1.3 of variant b, its base, is signed off (runs release-b3
and release-b4).

Closed in runs release-a5 and release-b4, in both variants: function
(design, bench, coverage, mutants, gate-level simulation), logic (size,
structure, crossings, equivalence with the synthesized netlist and with the
RTL), timing in both modes at SS, TT and FF (slack, clocks, corners,
parasitics, electrical, sdc, constraints, exceptions), placement, grid,
macros, routing, power, IR drop, DRC, LVS and the run record. Variant b's
goals pass as well, and its ECO passes the frozen check, no cell added and
its bound of 26 rerouted nets. The project's own checks pass on both
layouts and on the ECO's, except variant a's starting utilization: the clock
report, the Vt mix, leakage, the scan shift through all chains, the spare
check (given the ECO's taken spares on its layout, review R49) and the reset
check, and `make handoff` writes and checks every view. Timing was closed
within the SLVT cap, and leakage was then recovered by Vt swaps on the
routed design, above the setup floor. The hold buffers at the macro inputs
lie within the budgets' estimate of 800 to 1,600 in variant a (1,518) and
below it in variant b (243), and all buffers of both variants within the
budgets' 20% over the synthesized cells (review R45).

Open:

- Variant a misses the outline: the die is 39,214 um2 against at most
  22,800 um2, and the starting utilization 30.1% against 53%
  (`make utilization` fails). On its side its coefficient macro's M4 pins lie
  under its own M4 obstruction, so it stands upright and the core is
  84.24 um tall (runs route-3 to route-5). It is not signed off.
- Variant b, the signed-off variant, differs from the requirements' memory
  list: nine macros, with the coefficient memory as two `fakeram_256x64`.
  Variant a keeps the list's coefficient macro but misses the outline. Both
  have five delay-line banks where the list names four (review finding R24).
- Vt recovery times the design on its own extraction, which read up to
  10.7 ps above sign-off at one endpoint of variant b, so each variant's
  guard is measured on its layout (8 ps in a, 12 ps in b, run
  vt-floor-r13). A changed layout needs the measurement again, and it needs
  a sign-off run before and after the stage. The cause of the difference
  was not traced. The ECO swaps no cell, so it does not touch the floor.
- The DRC deck checks a sample of the die's windows on each run. Seeds 1
  to 3 left 231 of variant a's 405 windows and 133 of variant b's 238
  undrawn (run drc-r13). An ECO is held to every window that its new
  wiring crosses. The ECO `single` crosses 18, and after 18 seeds, each
  passing with no marker judged, three were still undrawn: the corner c0r0
  and c3r3 and c3r4 over a record macro. The deck's draw favours windows
  with routing, and over 18 seeds it left 43 of the 238 undrawn, most of
  them over the black-box macros (run eco-single). The project cannot point
  the check at a window, so these three stay open on the 'tool:' row
  `eco-drc-b`, with the router's checker standing in. Run release-b4's
  `eco-drc` drew the same 15 by seed 13, passed every seed to 20, and
  stopped at seed 21 when the machine's disk was full, so that run ends
  with one step not passed (`runs/release-b4.rst`). Started again in the
  same checkout, it drew c0r0 at seed 26 and passed every seed to 32, its
  limit, and failed with c3r3 and c3r4, over the record macro, still
  undrawn (`runs/release-b4-drc.txt`).
  `eco-drc` places the deck's windows on a grid inferred from its clips,
  since the deck does not name them.
- The ECO's patch is mapped by hand from the release netlist, and the
  sign-off's equivalence checks are what show it right. The default mutant
  draw holds no mutant of the new logic, so further draws were run on the
  patched sources (run eco-single). The released bench, run on the ECO's
  netlist, fails its register test on `CTRL[1]` alone, as expected.
- One mutant survives and changes no output (runs/mutants.rst).
- The halfband passband edge is 0.355 of the output rate, not the plan's
  0.36, since 23 taps give only 59.6 dB at 0.36 (review finding R14).
- The hand-off GDS holds the macros as empty cells, because the kit has no
  layout for them.

## Release 1.4, commit cee02ab

One `make signoff` for each variant on a clean clone of commit cee02ab,
beside the specification's folder, with an empty build folder and an empty
HOME (runs release-a5 and release-b4, lines in `runs/release-a5.txt` and
`runs/release-b4.txt`).

Variant b, its base and then the ECO `single`:

```
SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS pingtung_ddc-b-eco-single: 30 passed; not applicable: antenna, rebuilt, levels, faults
  build                    PASS     merge_gds: wrote build/b/backend/pingtung_ddc.gds
  signoff run              PASS     SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock-report-final       PASS     clock_report: PASS
  utilization              PASS     utilization: PASS, 55.12% within 50% to 56%
  utilization-final        PASS     utilization: PASS, 56.12% within 0% to 100%
  vt-mix                   PASS     vt_mix: PASS, SLVT 3.4%, RVT 92.0% of 46496 cells
  leakage                  PASS     leakage: PASS, 0.0333 mW
  scan-shift-sim           PASS     scan_shift_sim: PASS, 1024 bits through 8 chains
  check-spares             PASS     check_spares: PASS, 649 spares intact in build/b/backend/vt.def
  reset-x                  PASS     reset_x: PASS, out_valid, trig_out, pready and pslverr known in 1145 clk and 100 pclk cycles
  eco-base                 PASS     eco: PASS, build/b/backend/vt.def is the base of eco/single (sha256 190c8cc88bad1ef0fa0eb8a5d9f13368
  eco-build                PASS     synth: area 10262.301
  handoff                  PASS     handoff: PASS, 9 files in build/b/handoff
  eco signoff run          PASS     SIGNOFF PASS pingtung_ddc-b-eco-single: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco-clock-report-final   PASS     clock_report: PASS
  eco-utilization-final    PASS     utilization: PASS, 56.12% within 0% to 100%
  eco-vt-mix               PASS     vt_mix: PASS, SLVT 3.4%, RVT 92.0% of 46496 cells
  eco-leakage              PASS     leakage: PASS, 0.0333 mW
  eco-scan-shift-sim       PASS     scan_shift_sim: PASS, 1024 bits through 8 chains
  eco-check-spares         PASS     check_spares: PASS, 649 spares intact in build/b/eco_single/eco.def
  eco-reset-x              PASS     reset_x: PASS, out_valid, trig_out, pready and pslverr known in 1145 clk and 100 pclk cycles
  eco-drc                  FAIL     seeds 1 to 20 each PASS with 0 markers judged, 15 of 18 windows drawn; seed 21: disk full (errno 28)
signoff: NOT SIGNED OFF, 1 of 22 steps did not pass
```

The ECO's region, with its 11 spares ringed and its 26 rerouted nets drawn
(`make VARIANT=b doc-eco-picture`), is in [doc/eco_single.png](doc/eco_single.png).
The base's final DEF is release 1.3's, byte for byte (sha256 `190c8cc8...`),
and the ECO's DEF is the one on which the ECO's record was written (run
eco-single, sha256 `e4c696bd...`). Both record checks passed against
`runs/signoff.csv`.

Variant a:

```
SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  build                    PASS   merge_gds: wrote build/a/backend/pingtung_ddc.gds
  handoff                  PASS   handoff: PASS, 9 files in build/a/handoff
  signoff run              OPEN   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenn
  utilization              FAIL   utilization: FAIL, 30.57% outside 50% to 56%
  (the other seven checks PASS, as in release 1.3)
signoff: NOT SIGNED OFF, 2 of 11 steps did not pass
```

Its final layout is release 1.2's, byte for byte.

Pending (`signoff/pending`):

| Key | Figure | Cause |
|---|---|---|
| `pingtung_ddc-a:goals:die_area_um2` | 39,214 um2 against at most 22,800 | variant a's 84 um coefficient macro must stand upright (runs pin-access, route-3 to route-5) |
| `utilization-a` (the project's check) | 30.6% placed against 53% | the same |
| `eco-drc-b` (the project's check) | 15 of the ECO's 18 crossed windows drawn, each with no marker | tool: the deck's draw cannot be pointed at a window, and reaches windows over the black-box macros and the corner c0r0 rarely or never; the router's checker stands in (run eco-single) |

Variant b's base and its ECO have no row in the sign-off command's keys. The project holds no
`tb/pending`, which the sign-off command reads as an empty list: no bench
item is listed, a narrower list than the lock's single row `*` (review
R46).

## Earlier releases

| Release | Commit | Variant a | Variant b | Records |
|---|---|---|---|---|
| 1.3 | cd1f734 | SIGNOFF OPEN (run release-a4): outline goal open, release 1.2's layout | SIGNOFF PASS (run release-b3), with 649 spares: setup +30.1 ps, hold +6.4 ps | `runs/release-a4.rst`, `runs/release-b3.rst` |
| 1.2 | ce49c99 | SIGNOFF OPEN (run release-a3): outline goal open, setup +25.5 ps | SIGNOFF PASS (run release-b2), no spares: setup +18.1 ps, hold +9.3 ps | `runs/release-a3.rst`, `runs/release-b2.rst` |
| 1.1 | f7ee6b3 | SIGNOFF OPEN (run release-a2): outline goal open, setup +2.0 ps | SIGNOFF OPEN (run release-b1): power and ir open on 'tool:' rows, because the limits then charged a `fakeram_256x128` that variant b lacks | `runs/release-a2.rst`, `runs/release-b1.rst` |
| 1.0 | 5b38b40 | SIGNOFF OPEN (run release-1, configuration name `pingtung_ddc`): outline goal open, setup +2.0 ps | none | `runs/release-1.rst` |
