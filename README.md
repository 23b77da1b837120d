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
in metal alone on its release 1.3 layout. Release 1.5 adds derivative C,
variant b's release 1.4 function at 1.25 GHz (800 ps, 5.0 GS/s) in variant
b's die, pins and pin order, a speed grade made by implementation alone.
Release 1.6 gates each of derivative C's macro clocks by its accesses and
trims its clock tree, which takes C from 95.7 to 62.6 mW on the workload.

## Variants

Release 1.6 is made from commit b08228f (runs release-c3 and release-a8,
`make signoff` on a clean checkout of that commit for derivative C and
variant a). Variant b's release run, release-b6, ran on commit 308fadf, an
earlier candidate of this release whose C failed CI's flow check; the
commits between change only C's settings, flow steps that C alone enables,
the floorplan check and records, and C's release run rebuilt variant b's
base at b08228f and held it to release 1.4's hash. The commits after
b08228f change records and documents.

**Derivative C (variant c), variant b at 800 ps with gated macro clocks:
SIGNOFF PASS, and every step of its `make signoff` passed, the power step among them (run release-c3, commit b08228f): setup +19.0 ps at SS,
hold +4.8 ps at FF, 62.6 mW on the workload against release 1.5's 95.7 mW,
in variant b's die, pins and pin order.**
Derivative C builds from variant b's release 1.4 sources, the locked RTL,
model and testbench with the patches of the ECO `single` and then C's own
patch set (`patches/c/`) applied to a copy. The patch puts a clock gate on
each of the 14 macro clock pins, enabled by exactly the register that drives
the macro's own enable pin, with `scan_en` as its test enable, and asserts
in each memory wrapper that a gated edge comes exactly when that register is
high. The gate drives the pin through the macro's own clock buffer, one
level higher on the tree. The macro clocks fell from 47.1 to 16.4 mW,
within 0.005 mW of the figure that each macro's accesses in the workload
give, and a project step of C's `make signoff` holds the total to 72 mW and
each macro to its figure. Then the clock tree's leaf buffers went from
BUFx12f to BUFx4f (6.6 to 4.6 mW) and Vt recovery returns the registers
first (0.1 mW). C has its own constraints, sign-off configuration
(`signoff/pingtung_ddc-c.toml`, whose frozen table holds its die, pins and
pin order to variant b's base layout) and flow settings
(`flow/settings_c.tcl`), which variants a and b never read. Its registers
and ports are release 1.5's. The saving rests on the kit's macro views,
which charge every clock edge alike, so it is an estimate.

![Derivative C: final layout of run g7, rebuilt by run release-c3, drawn by make doc-pictures](doc/layout_c.png)

**Variant b, derivative B: release 1.4's layouts, rebuilt byte for byte;
SIGNOFF PASS for the base and for the ECO (run
release-b5, commit e09b32b); the ECO's DRC of every window that its wiring
crosses stays open on a 'tool:' row, since the deck's draw reaches two of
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

**Variant a, release 1.0's design: SIGNOFF OPEN (run release-a8, commit
b08228f).** Variant a meets the requirements' memory list in its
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
chosen by a define in its design file (`designs/a.json`, `designs/b.json`;
`designs/c.json` takes variant b's), and the RTL builds variant a when
neither is given.

### Changes since release 1.5

- Derivative C's macro clocks are gated (`patches/c/macro_clock_gates.patch`,
  review R58 to R63): a gate on each of the 14 clock pins, enabled by the
  register that drives the macro's enable pin, with `scan_en` as test enable,
  and an assertion on each gate in the wrappers, which a gate enable tied
  high or low fails (run gate-faults).
- The clock-tree stage hangs a gated macro clock as gate, buffer and pin,
  one level higher; the clock report gives each macro clock pin against the
  registers around it, and its slew.
- C's power before the change taken apart by group, unit and macro, with
  each macro's accesses in the workload counted (run power-c); a project
  step `power-budget` in C's `make signoff` judges the sign-off power
  against 72 mW and each macro instance against its expected figure
  (`signoff/pingtung_ddc-c.power.tsv`).
- C's clock tree gets BUFx4f leaf buffers, and its Vt recovery returns the
  registers first and tries the SLVT cells that stay with LVT (runs g1 to
  g7); variants a and b are unchanged.
- C's flow draws the trigger's port register and its inverter within 12 um
  of `trig_out` once the chains are stitched, and its Vt stage lifts the
  cells of any path under 3 ps before recovery; the floorplan check accepts
  a cell wired only to another column's units where it stands in that
  column (runs g5 to g7).
- The leakage gap between C and B was taken apart (run leakage-bc): B's 365
  SLVT scan flops, not where C's lift went, make it; the record of release
  1.5 is corrected. The leakage step now fails on a cell without its
  Liberty, and the Vt floor check reads the output ports too.
- The router's timing path from the agreement run stands in tools/ as a log
  excerpt.

## Targets and results

Derivative C's figures come from run g7 (commit 013e778's flow) and its
release run release-c3 on commit b08228f, which rebuilt the same layout
(final DEF sha256 `de934dc4...`). Variant a's and b's come from their release runs on commit
cee02ab, variant a's from run release-a5 and variant b's from the ECO's
sign-off and checks in run release-b4 (the sign-off command's `report.json`, or the
project's own script where the source column names it, run on the same
layout), unless a cell names another run. Variant a's final layout is
release 1.2's, so its figures are those of run release-a3. Variant b's
figures on the base layout, where they differ, are those of run
release-b3. The SRAM macros have typical-only timing views, derated by 10% at SS
and FF, so every figure that involves a macro path is an estimate, and so
are power and IR drop, which rest on the planned macro power.

| Target | Specification | Variant a (run release-a5) | Variant b with the ECO (run release-b4) | Derivative C (runs g7, release-c3) | Source |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +25.5 ps (func), +514.0 ps (shift); +30.9 ps before Vt recovery (run vt-floor) | +30.8 ps (func), +362.8 ps (shift); +30.1 ps on the base, +30.0 ps before Vt recovery (run vt-floor-r13) | 800 ps, 27 ps uncertainty: setup +19.0 ps (func), +276.2 ps (shift); +47.4 ps before Vt recovery (run agreement-c16) | sign-off slack |
| Hold at FF | 8 ps uncertainty | +7.1 ps (func and shift); +7.1 ps before Vt recovery | +6.4 ps (func and shift), on a spare flop's chain link, as on the base; +6.4 ps before Vt recovery | +4.8 ps (func and shift), on a spare flop's chain link | sign-off slack |
| Vt recovery's setup floor | each endpoint at the smaller of its slack before and 17.8 ps | met, 7.7 ps to spare at the closest endpoint; the stage reads at most 3.8 ps above sign-off, within its 8 ps guard (run vt-floor-r13) | met, 12.3 ps to spare at the closest endpoint; the stage reads at most 10.7 ps above sign-off, within its 12 ps guard (run vt-floor-r13) | each endpoint at the smaller of its slack before and 16 ps: met, 3.0 ps to spare at the closest endpoint; the stage reads at most 0.24 ps above sign-off, within its 3 ps guard (run agreement-c16) | `scripts/check_vt_floor.py` |
| APB clock | 10 ns, asynchronous, 300 ps uncertainty | met in both modes | met in both modes | met in both modes | sign-off slack |
| Port budgets | ADC in 360 ps, stream 400 ps, trigger out 490 ps, APB 5 ns | met | met | the same budgets, leaving 413, 373 and 283 ps at 800 ps: met | sign-off slack, sdc |
| Port registers against the mean clock arrival | within 44 ps | 12.2 ps; 9.8 ps SS, 6.4 ps FF | 12.1 ps; 13.3 ps SS, 7.4 ps FF | within 40 ps: 10.9 ps SS, 5.8 ps FF (sign-off); 16.4 ps SS, 8.9 ps FF | sign-off clocks; `scripts/clock_report.tcl` |
| Clock skew, insertion, slew | slew 60 ps | 28.3 ps, 266 ps, 20.3 ps | 30.5 ps, 248 ps, 24.4 ps | 51.1 ps, 240 ps, 36.2 ps (BUFx4f leaves) | `scripts/clock_report.tcl` at SS; sign-off clocks (slew) |
| Throughput | at least 4.0 ADC samples per cycle | 4.0 | 4.0 | 4.0 (5.0 GS/s) | bench workload run |
| Trigger latency after the zoom output | at most 9 cycles | 7 | 7 | 7 | bench workload run |
| Macros | seven in the requirements' list | 8 | 9 | 9 | sign-off macros |
| Placed cells | about 50,000 (ceiling 100,000) | 47,551 (42,509 synthesized) | 46,496 (42,430 synthesized; 42,508 from the patched sources), 638 of them unused spares | 47,671 (43,540 synthesized for 800 ps), 649 of them unused spares | sign-off placement, size |
| Outline | 5:1, die at most 22,800 um2 | **442.8 x 88.56 um, 39,214 um2 (missed, listed)** | 334.8 x 66.96 um, 22,418 um2 | 334.8 x 66.96 um, 22,418 um2, variant b's die, pins and pin order (frozen check) | sign-off goals |
| Utilization | 53% at the start | **30.1% at the floorplan, 30.6% placed (missed, listed)**, 31.9% final | 53.4% at the floorplan, 55.1% placed, 56.1% final | 54.0% at the floorplan (at most 56%), 55.06% placed, 56.2% final | `scripts/measure_utilization.tcl` |
| Static IR drop per rail | 3% | VDD 1.95% (13.6 mV), VSS 1.77% (12.4 mV) | VDD 1.91% (13.4 mV), VSS 1.96% (13.7 mV) | VDD 1.24% (8.7 mV), VSS 1.11% (7.8 mV) | sign-off ir |
| Power on the workload | none | 84.7 mW, of which macros 55.3 mW | 86.6 mW, of which macros 58.6 mW; clock tree cells 6.29 mW | 62.6 mW at 1.25 GHz (release 1.5: 95.7 mW), of which macros 34.4 mW with their fixed charges; clock tree buffers 4.53 mW (6.59 mW with BUFx12f leaves, run g1) | sign-off power |
| Macro clock pins | none; at most 72 mW in all for C, each macro within its access count's figure | 13 pins, every edge | 14 pins, every edge | 14 gated pins: 16.4 mW (47.1 mW at every edge in release 1.5), each macro within 0.005 mW of its figure | sign-off power; `scripts/check_power.py` |
| Macro charges | per master, in each variant's limits | banks 2.0 mW, 256x128 2.5 mW, 256x64 1.2 mW | banks 2.0 mW, 256x64 1.25 mW | scaled by the clock: banks 2.23 mW, 256x64 1.39 mW | the specification's limits |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 4.1%, RVT 92.6% (11.6% and 75.7% before) | SLVT 3.4%, RVT 92.0% (7.2% and 82.2% before) | SLVT 3.6%, RVT 87.7% (7.4% and 70.7% before) | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0727 mW before, 0.0409 mW after | 0.0507 mW before, 0.0333 mW after | 0.0480 mW before, 0.0250 mW after | `scripts/measure_leakage.tcl` |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | 99.7% and 99.1% on the patched sources | 99.7% and 99.1% on the patched sources | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) on the patched sources; further draws for the new logic (run eco-single) | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved | proved, the ECO's layout against the patched synthesis and the patched RTL, 8,330 of 8,330 registers each | proved against the synthesis at 800 ps and the patched RTL, 8,346 of 8,346 registers and 1,030 of 1,030 macro inputs each | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | none; DRC at seeds 1 to 3 each PASS, 174 of 405 windows together (run drc-r13) | none; DRC at seeds 1 to 3 each PASS, 105 of 238 windows together (run drc-r13); on the ECO's layout seeds 1 to 18 each PASS, 15 of the 18 windows that its wiring crosses drawn, 3 open on a 'tool:' row (run eco-single) | none; DRC at seeds 1 to 3 each PASS, 105 of 238 windows together (run drc-c16) | sign-off routing, drc, lvs; `make eco-drc` |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | models within 2.11 ps of flat timing (run handoff-r13) | from the ECO's layout, models within 1.70 ps of flat timing (run release-b4) | models within 1.54 ps of flat timing | `make handoff` |
| Scan | eight chains, full scan | 7 x 1,122 or 1,123 on clk, 428 on pclk | 7 x 1,128 or 1,129 on clk, 433 on pclk, spare flops included | 1,024 bits through 8 chains | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | never unknown | known after both resets | known after both resets | known after both resets | `make reset-x` |
| Hold buffers | budgets: 800 to 1,600 at the macro inputs; all buffers, the tree and hold fixing within 20% over the synthesized cells | macro 1,518, functional 439, shift 394 in the final layout (run release-1); placed cells 11.9% over synthesized | macro 243, functional 451, shift 389 after global route (run spares-b); placed cells 8.1% over synthesized, spares aside | macro 261, functional 532, shift 434 after global route, 1,227 in all (release 1.5: 1,816, macro 384) | `scripts/classify_hold_buffers.tcl` |
| Spare cells | about 1 to 2% of placed cells, no cell more than about 15 um from a cluster | none | 649 in 46 clusters (1.4%), farthest cell 15.5 um; 11 taken by the ECO, the other 638 intact | 649, as in variant b, all intact | `scripts/check_spares.py` |
| Metal-only ECO | own sign-off, base layers frozen, every crossed window drawn | none | `single`: SIGNOFF PASS, 0 cells added, 26 nets rerouted, 11 spares taken, 15 of 18 crossed windows drawn, 3 open on a 'tool:' row (runs eco-single, release-b4); trial: SIGNOFF PASS, 22 nets rerouted (run eco-trial) | none | sign-off frozen, goals; `make eco-drc` |

## Using it

You need the machine's sign-off command (`signoff`), which alone signs the
design off, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, ImageMagick,
Verilator, Icarus Verilog and Python 3 with SciPy (installed by CI) do the
rest.

| Command | What it does |
|---|---|
| `make ci` | The test command, for every variant (below) |
| `make place`, `cts`, `groute`, `route`, `eco`, `vt`, `gds` | The flow stage by stage; each stage reruns only when the content of its inputs changes. `make spares` runs the spare stage alone |
| `make check-spares` | The spares of the final layout against the spare stage's listing, and each cell's distance to its nearest cluster |
| `make eco-metal ECO=NAME`, `eco-checks`, `eco-drc`, `eco-picture` | A metal-only ECO of variant b from `eco/NAME` (`single` when ECO is not given), its scan and spare checks, DRC until every window that it crosses is drawn, and a picture of its region; its sign-off is `signoff run signoff/pingtung_ddc-eco.toml -D eco=NAME` (`eco/README.rst`) |
| `make eco-function` | The bench, coverage and mutant checks on the patched sources of variant b's release ECO |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC of both modes, in `build/VARIANT/handoff`, with the models checked against flat timing |
| `make picture` | The placed design with its units' columns coloured, and the final layout |
| `make doc-pictures`, `doc-eco-picture` | The same pictures scaled to 1600 pixels, and the picture of the release ECO's region, written to `doc/` for this README |
| `make macro-accesses` | Derivative C: each macro clock pin's enabled edges in the workload run, and each macro's expected power with gated clocks, written to `signoff/pingtung_ddc-c.power.tsv` from the sign-off folder of the layout before the gates (`MACRO_ACCESS_BEFORE`) |
| `make power-budget` | Derivative C: the sign-off power against 72 mW and each macro instance against that table |
| `make held-hashes` | Detailed placement, then the synthesized netlist and placed DEF of variant a or b held to release 1.4's by their hashes in `flow/release.sha256` |
| `make signoff` | Every stage from a clean checkout, the whole sign-off command and the project's own checks; for variant a also its final DEF held to release 1.2's, for variant b the release ECO, its own sign-off and checks, with the hand-off from its layout, and for variant c first variant b's base, which must be release 1.4's, and last the power step |

Every target takes `VARIANT=a` (the default), `VARIANT=b` or `VARIANT=c` and
builds in `build/VARIANT`. `build/` should be a link to a folder outside the checkout
(for example under /var/cache), since the databases are large.

`make ci` (10 minutes on a clean clone of commit b08228f, beside two release runs) runs, for each variant, the sign-off command's
lock, design, bench, coverage and mutant checks on the variant's RTL, the
flow through global placement, the spare stage and scan stitching with the
floorplan, scan and constraint checks, detailed placement with the hash
check of `make held-hashes`, and equivalence of the stitched netlist with
the RTL, beside the halfband design check and the function checks of the
ECO's patched sources. The hash check runs for variants a and b alone. It
routes no variant and runs no whole sign-off, which `make signoff` does.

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

![Derivative C: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_c.png)

## Closed and open

Derivative C has SIGNOFF PASS at 800 ps in run release-c3 with its macro
clocks gated, and every step of its `make signoff` passed: the build of
variant b's base held to release 1.4's, C's own build, the hand-off views (models within 1.54 ps of
flat timing in run g7), the sign-off command's checks (the frozen check of
die, pins and pin order against variant b among them), the clock report with
its 40 ps window, utilization, the Vt mix, leakage, the scan shift through
all 8 chains, the spare check, the reset check and the power step (62.6 mW
against at most 72 mW, every macro within 0.005 mW of the figure that its
accesses give). DRC passed at seeds 1 to 3 (run drc-c16), and the Vt stage's
floor and guard were measured again on the new layout (run agreement-c16).
The gate assertions were seen to fail with a gate enable tied high or low
(run gate-faults), and the power step on release 1.5's result and on a
macro raised by 0.7 mW (run power-c). Variants a and b rebuilt their release
layouts byte for byte (runs release-a8 and release-b6), and CI holds their
synthesized netlists and placed DEFs to release 1.4's.

Variant b's release 1.4 has SIGNOFF PASS for both its base and its ECO in
runs release-b4 to release-b6, and every step of its `make signoff` passed
except the last, `eco-drc`, which in run release-b4 drew 16 of the ECO's 18
windows in 32 seeds, each passing (`runs/release-b4.rst`,
`runs/release-b4-drc.txt`); runs release-b5 and release-b6 repeat it on the
same GDS, the latter at the sign-off command's version 1.6d.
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
- Variants a and b's Vt recovery times the design on the router's own
  extraction, which read up to 10.7 ps above sign-off at one endpoint of
  variant b, so each variant's guard is measured on its layout (8 ps in a,
  12 ps in b, run vt-floor-r13). Derivative C found the cause: the router's
  extraction differs from sign-off's, and port delays were placed at clock
  arrivals timed before the parasitics were read (run agreement-c). The fix
  applies to variant c alone, since a and b keep their release layouts.
- In derivative C the router's timer still reads some multi-input cells
  slower than sign-off's on the same parasitics, by up to 16 ps at an
  endpoint (115 endpoints over 3 ps, all on the slow side, run
  agreement-c16). It costs recovery on those paths and no timing; OpenROAD
  timing the whole Vt stage was too slow to stand in (run agreement-c).
- Derivative C used only the Vt mix and repair of the plan's levers: the
  `out_ready` loads, useful skew and the floorplan were not changed, since
  no path asked for them. It takes 1,429 hold buffers after global route,
  against variant b's 1,083; its BUFx4f leaf buffers cost about 140 of them
  against BUFx6f for 0.46 mW less in the tree.
- C's power saving rests on the kit's macro views, which charge 1.345 pJ at
  every edge of a clock pin and are typical-only, so the 62.6 mW is an
  estimate; a compiled SRAM that gates its own clock would make the gates
  save less. The fixed macro charges (16.7 mW) stay in the figure. Of the
  standard cells, the registers (11.7 mW) and the logic (10.3 mW) are the
  largest items, and a layout change reached them only through their
  flavor (0.1 mW, run record closure-c16).
- The leakage figures of the leakage step and of sign-off are the timer's
  state-dependent leakage, which counts combinational cells at about half
  their Liberty leakage (run leakage-bc).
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

## Release 1.6, commit b08228f

One `make signoff` for derivative C and for variant a on clean clones of
commit b08228f, and for variant b on a clean clone of commit 308fadf, each
beside the specification's folder, with an empty build folder and an empty
HOME (runs release-c3, release-a8 and release-b6, lines in
`runs/release-c3.txt`, `runs/release-a8.txt` and `runs/release-b6.txt`). CI
on a clean clone of b08228f with an empty HOME: 13 passed, 0 failed, 578 s.

Derivative C:

```
SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  base-b                   PASS   eco: PASS, build/b/backend/vt.def is the base of eco/single (sha256 190c8cc88bad1ef0fa0eb8a5d9f13368
  build                    PASS   merge_gds: wrote build/c/backend/pingtung_ddc.gds
  handoff                  PASS   handoff: PASS, 9 files in build/c/handoff
  signoff run              PASS   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  (clock-report-final, utilization 55.06%, utilization-final 56.19%, vt-mix, leakage 0.0250 mW,
  scan-shift-sim, check-spares and reset-x: each PASS)
  power-budget             PASS   power: PASS, 62.55 mW (at most 72.0), 9 of 9 macro instances within their expected power
signoff: SIGNED OFF, every step passed
```

Its final DEF is run g7's byte for byte (sha256 `de934dc4...`), and its
record check passed against `runs/signoff.csv`, renewed from run g7. An
earlier candidate, commit 308fadf, signed off run g4's layout the same way
(run release-c2), but CI's flow check of C then failed on it: its trigger
register stood 17.4 um from `trig_out`, over the floorplan check's 15 um,
which `make signoff` does not run (runs g5 to g7 followed).

Variant b, its base and then the ECO `single`, both byte for byte
release 1.4's (base sha256 `190c8cc8...`, ECO `e4c696bd...`):

```
SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS pingtung_ddc-b-eco-single: 30 passed; not applicable: antenna, rebuilt, levels, faults
  (build, sign-off and the eight checks of the base, eco-base, eco-build, handoff, the ECO's sign-off and
  its seven checks: each PASS; check-spares reads 638 spares intact and 11 taken)
  eco-drc                  FAIL   eco_drc: FAIL, windows still undrawn after 32 seeds
signoff: NOT SIGNED OFF, 1 of 22 steps did not pass
```

`eco-drc` was tried again at the sign-off command's version 1.6d: all 32
seeds passed with no marker judged, c0r0 was drawn at seed 26, and c3r3 and
c3r4, over the record macro, at none, as in releases 1.4 and 1.5
(`runs/release-b6.rst`). Run release-c3 rebuilt variant b's base at
b08228f to the same hash.

Variant a:

```
SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  final-def                PASS   held: PASS, each file matches flow/release.sha256
  utilization              FAIL   utilization: FAIL, 30.57% outside 50% to 56%
  (the other ten steps PASS)
signoff: NOT SIGNED OFF, 2 of 12 steps did not pass
```

Its final layout is release 1.2's, byte for byte.

Pending (`signoff/pending`), unchanged from release 1.4:

| Key | Figure | Cause |
|---|---|---|
| `pingtung_ddc-a:goals:die_area_um2` | 39,214 um2 against at most 22,800 | variant a's 84 um coefficient macro must stand upright (runs pin-access, route-3 to route-5) |
| `utilization-a` (the project's check) | 30.6% placed against 53% | the same |
| `eco-drc-b` (the project's check) | 16 of the ECO's 18 crossed windows drawn, each with no marker | tool: the deck's draw cannot be pointed at a window, and reaches windows over the black-box macros rarely or never; the router's checker stands in (runs eco-single, release-b4 to release-b6) |

Derivative C has no pending row: its power step passes. The project holds no
`tb/pending`, which the sign-off command reads as an empty list.

## Earlier releases

| Release | Commit | Variant a | Variant b and derivative C | Records |
|---|---|---|---|---|
| 1.5 | e09b32b | SIGNOFF OPEN (run release-a6): outline goal open, release 1.2's layout | b: base and ECO SIGNOFF PASS (run release-b5), every step but `eco-drc`; C at 800 ps: SIGNOFF PASS with every step (run release-c1), 95.7 mW | `runs/release-a6.rst`, `runs/release-b5.rst`, `runs/release-c1.rst` |
| 1.4 | cee02ab | SIGNOFF OPEN (run release-a5): outline goal open, release 1.2's layout | base and ECO `single` SIGNOFF PASS (run release-b4), every step but `eco-drc` (seed 21 met a full disk) | `runs/release-a5.rst`, `runs/release-b4.rst`, `runs/release-b4-drc.txt` |
| 1.3 | cd1f734 | SIGNOFF OPEN (run release-a4): outline goal open, release 1.2's layout | SIGNOFF PASS (run release-b3), with 649 spares: setup +30.1 ps, hold +6.4 ps | `runs/release-a4.rst`, `runs/release-b3.rst` |
| 1.2 | ce49c99 | SIGNOFF OPEN (run release-a3): outline goal open, setup +25.5 ps | SIGNOFF PASS (run release-b2), no spares: setup +18.1 ps, hold +9.3 ps | `runs/release-a3.rst`, `runs/release-b2.rst` |
| 1.1 | f7ee6b3 | SIGNOFF OPEN (run release-a2): outline goal open, setup +2.0 ps | SIGNOFF OPEN (run release-b1): power and ir open on 'tool:' rows, because the limits then charged a `fakeram_256x128` that variant b lacks | `runs/release-a2.rst`, `runs/release-b1.rst` |
| 1.0 | 5b38b40 | SIGNOFF OPEN (run release-1, configuration name `pingtung_ddc`): outline goal open, setup +2.0 ps | none | `runs/release-1.rst` |
