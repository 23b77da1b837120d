# Pingtung-DDC

Pingtung-DDC is the trigger path of a real-time spectrum analyzer's
acquisition ASIC. It takes four real 12-bit ADC samples per cycle of a
1.125 GHz clock (4.5 GS/s), tunes a band to baseband with a block-parallel
NCO and four mixer lanes, decimates it by 4 in a halfband pair and by D (2 to
256) in a zoom decimator with five complex MACs per rail, and raises a
trigger when the band's smoothed power stays above a threshold for a minimum
number of samples. Filtered samples leave on a valid/ready stream, and a
512-sample pretrigger record is read over APB. It is one flat ASAP7 block in
two variants, which differ only in the coefficient memory.

## Variants

Release 1.2 is made from commit ce49c99 (runs release-a3 and release-b2,
`make signoff` on a clean checkout of that commit for each variant). The
commits after it change only records, documents and the target that draws
the pictures (`make doc-pictures`).

**Variant b, derivative B: SIGNOFF PASS (run release-b2, commit ce49c99).**
Derivative B is signed off in the specification's outline. Its coefficient
memory is two `fakeram_256x64`, which stand upright side by side in the
zoom column, so the block has nine macros. This differs from the
requirements' memory list, which names one `fakeram_256x128` and seven
macros. The die is 334.8 x 66.96 um (22,418 um2) at 53.4% starting
utilization.

![Variant b: final layout of run release-b2, drawn by make doc-pictures](doc/layout_b.png)

**Variant a, release 1.0's design: SIGNOFF OPEN (run release-a3, commit
ce49c99).** Variant a meets the requirements' memory list in its
coefficient memory, one `fakeram_256x128`, but misses the outline. The 84 um
macro must stand upright, because on its side no pin access passed the
router's checker and the DRC deck (runs route-3 to route-5), so the die is
442.8 x 88.56 um (39,214 um2) against the specification's 22,800 um2 and the
starting utilization is 30.1% against 53%. Every other check of the sign-off
command passes. It is not signed off.

![Variant a: final layout of run release-a3, drawn by make doc-pictures](doc/layout_a.png)

Both variants have five delay-line banks, where the requirements' memory
list, written for the planned four MACs per rail, names four (review finding
R24), so variant a has eight macros and variant b nine. The variant is
chosen by a define in its design file (`designs/a.json`, `designs/b.json`),
and the RTL builds variant a when neither is given.

### Changes since release 1.1

- Each variant has its own macro power charges. The specification's limits
  are a common file and one file per variant, and the sign-off
  configuration includes both. Variant b charges each `fakeram_256x64`
  1.25 mW, so its coefficient pair carries the requirements' 2.5 mW.
  The sign-off command's power and ir checks now run on variant b, and its
  two 'tool:' rows are gone (run power-r11).
- The project's IR estimate (`make ir-estimate`), which stood in for those
  checks on variant b, is retired from `make signoff`, the targets table and
  the tools' list. Run ir-b keeps its record.
- Vt recovery holds every endpoint's setup slack at SS at the smaller of its
  slack before the stage and 17.8 ps (2% of the period), where release 1.1
  stopped only at 5 ps of worst slack (review R36, run vt-floor).
  Variant a keeps +25.5 ps instead of +2.0 ps and variant b +18.1 ps
  instead of +7.4 ps, for 0.0035 and 0.0020 mW more leakage at TT.
  `scripts/check_vt_floor.py` checks the floor endpoint by endpoint on the
  sign-off command's timing tables.

## Targets and results

Each variant's figures come from its release run, variant a's from run
release-a3 and variant b's from run release-b2, both on commit ce49c99
(the sign-off command's `report.json`, or the project's own script where the
source column names it, run on the same layout), unless a cell names another
run. The SRAM macros have typical-only timing views, derated by 10% at SS
and FF, so every figure that involves a macro path is an estimate, and so
are power and IR drop, which rest on the planned macro power.

| Target | Specification | Variant a (run release-a3) | Variant b (run release-b2) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +25.5 ps (func), +514.0 ps (shift); +30.9 ps before Vt recovery (run vt-floor) | +18.1 ps (func), +344.0 ps (shift); +17.0 ps before Vt recovery (run vt-floor) | sign-off slack |
| Hold at FF | 8 ps uncertainty | +7.1 ps (func and shift); +7.1 ps before Vt recovery | +9.3 ps (func and shift); +8.1 ps before Vt recovery | sign-off slack |
| Vt recovery's setup floor | each endpoint at the smaller of its slack before and 17.8 ps | met, 7.7 ps to spare at the closest endpoint (run vt-floor) | met, 1.1 ps to spare at the closest endpoint (run vt-floor) | `scripts/check_vt_floor.py` |
| APB clock | 10 ns, asynchronous, 300 ps uncertainty | met in both modes | met in both modes | sign-off slack |
| Port budgets | ADC in 360 ps, stream 400 ps, trigger out 490 ps, APB 5 ns | met | met | sign-off slack, sdc |
| Port registers against the mean clock arrival | within 44 ps | 12.2 ps; 9.8 ps SS, 6.4 ps FF | 13.6 ps; 14.1 ps SS, 8.2 ps FF | sign-off clocks; `scripts/clock_report.tcl` |
| Clock skew, insertion, slew | slew 60 ps | 28.3 ps, 266 ps, 20.3 ps | 45.5 ps, 245 ps, 23.0 ps | sign-off clocks |
| Throughput | at least 4.0 ADC samples per cycle | 4.0 | 4.0 | bench workload run |
| Trigger latency after the zoom output | at most 9 cycles | 7 | 7 | bench workload run |
| Macros | seven in the requirements' list | 8 | 9 | sign-off macros |
| Placed cells | about 50,000 (ceiling 100,000) | 47,551 (42,509 synthesized) | 46,475 (42,430 synthesized) | sign-off placement, size |
| Outline | 5:1, die at most 22,800 um2 | **442.8 x 88.56 um, 39,214 um2 (missed, listed)** | 334.8 x 66.96 um, 22,418 um2 | sign-off goals |
| Utilization | 53% at the start | **30.1% at the floorplan, 30.6% placed (missed, listed)**, 31.9% final | 53.4% at the floorplan, 54.2% placed, 55.9% final | `scripts/measure_utilization.tcl` |
| Static IR drop per rail | 3% | VDD 1.95% (13.6 mV), VSS 1.77% (12.4 mV) | VDD 1.91% (13.4 mV), VSS 1.96% (13.7 mV) | sign-off ir |
| Power on the workload | none | 84.7 mW, of which macros 55.3 mW | 86.3 mW, of which macros 58.6 mW | sign-off power |
| Macro charges | per master, in each variant's limits | banks 2.0 mW, 256x128 2.5 mW, 256x64 1.2 mW | banks 2.0 mW, 256x64 1.25 mW | the specification's limits |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 4.1%, RVT 92.6% (11.6% and 75.7% before) | SLVT 3.4%, RVT 92.1% (7.2% and 82.5% before) | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0727 mW before, 0.0409 mW after | 0.0504 mW before, 0.0338 mW after | `scripts/measure_leakage.tcl` |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | 99.7% and 99.1% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved | proved | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | none; DRC at seeds 1 to 3 each PASS, 174 of 405 windows together (run drc-r12) | none; DRC at seeds 1 to 3 each PASS, 106 of 238 windows together (run drc-r12) | sign-off routing, drc, lvs |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | models within 2.11 ps of flat timing (run handoff-r12) | models within 1.71 ps of flat timing (run handoff-r12) | `make handoff` |
| Scan | eight chains, full scan | 7 x 1,122 or 1,123 on clk, 428 on pclk | the same | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | never unknown | known after both resets | known after both resets | `make reset-x` |
| Hold buffers | plan: 800 to 1,600 | 2,351 in the final layout: macro 1,518, functional 439, shift 394 (run release-1) | 1,860: macro 346, functional 1,058, shift 456 (run hold-b1) | `scripts/classify_hold_buffers.tcl` after global route |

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
| `make place`, `cts`, `groute`, `route`, `eco`, `vt`, `gds` | The flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC of both modes, in `build/VARIANT/handoff`, with the models checked against flat timing |
| `make picture` | The placed design with its units' columns coloured, and the final layout |
| `make doc-pictures` | The same pictures scaled to 1600 pixels, written to `doc/` for this README |
| `make signoff` | Every stage from a clean checkout, the hand-off, the whole sign-off command and the project's own checks |

Every target takes `VARIANT=a` (the default) or `VARIANT=b` and builds in
`build/VARIANT`. `build/` should be a link to a folder outside the checkout
(for example under /var/cache), since the databases are large.

`make ci` (about 7 minutes) runs, for each variant, the sign-off command's
lock, design, bench, coverage and mutant checks on the variant's RTL, the
flow through global placement with the floorplan, scan and constraint
checks, and equivalence of that netlist with the RTL, beside the halfband
design check. It does not route either variant or run the whole sign-off,
which `make signoff` does.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic,
  pipeline, clocking, floorplan and RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, registers, clocks and
  resets, and the outcome of every request that can meet another.
- [doc/integration.rst](doc/integration.rst): outline, pins, supplies,
  clocks, port budgets, resets, scan chains and hand-off views for the top
  level.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each.
- [runs/](runs/): the run table and a record of each run that decided
  something.

![Variant a: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_a.png)

![Variant b: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_b.png)

## Closed and open

Signed off: variant b, by SIGNOFF PASS in run release-b2.

Closed in runs release-a3 and release-b2, in both variants: function
(design, bench, coverage, mutants, gate-level simulation), logic (size,
structure, crossings, equivalence with the synthesized netlist and with the
RTL), timing in both modes at SS, TT and FF (slack, clocks, corners,
parasitics, electrical, sdc, constraints, exceptions), placement, grid,
macros, routing, power, IR drop, DRC, LVS and the run record. Variant b's
goals pass as well. The project's own checks pass on both layouts except
variant a's starting utilization: the clock report, the Vt mix, leakage, the
scan shift through all chains and the reset check, and `make handoff` writes
and checks every view. Timing was closed within the SLVT cap, and leakage was
then recovered by Vt swaps on the routed design, above the setup floor.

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
- Hold buffers: 2,351 in variant a and 1,860 in variant b, over the plan's
  800 to 1,600. In variant b the macro clocks were moved earlier, which cut
  the macro class from 1,406 to 346 but added functional ones, mostly the
  MAC lanes' own transfers and the NCO configuration's (run hold-b1).
- Vt recovery times the design on its own extraction, which read up to
  6.0 ps above sign-off at single endpoints, so the stage holds its floor
  with an 8 ps guard measured on these layouts (run vt-floor). A changed
  layout may need the guard measured again, and `scripts/check_vt_floor.py`
  shows it only after a sign-off run before and after the stage.
- The DRC deck checks a sample of the die's windows on each run. Seeds 1
  to 3 left 231 of variant a's 405 windows and 132 of variant b's 238
  undrawn (run drc-r12).
- One mutant survives and changes no output (runs/mutants.rst).
- The halfband passband edge is 0.355 of the output rate, not the plan's
  0.36, since 23 taps give only 59.6 dB at 0.36 (review finding R14).
- The hand-off GDS holds the macros as empty cells, because the kit has no
  layout for them.

## Release 1.2, commit ce49c99

One `make signoff` for each variant on a clean clone of commit ce49c99,
beside the specification's folder, with an empty build folder and an empty
HOME (runs release-a3 and release-b2, lines in `runs/release-a3.txt` and
`runs/release-b2.txt`).

Variant b:

```
SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  build                PASS   merge_gds: wrote build/b/backend/pingtung_ddc.gds
  handoff              PASS   handoff: PASS, 9 files in build/b/handoff
  signoff run          PASS   SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock-report-final   PASS   clock_report: PASS
  utilization          PASS   utilization: PASS, 54.15% within 50% to 56%
  utilization-final    PASS   utilization: PASS, 55.91% within 0% to 100%
  vt-mix               PASS   vt_mix: PASS, SLVT 3.4%, RVT 92.1% of 46475 cells
  leakage              PASS   leakage: PASS, 0.0338 mW
  scan-shift-sim       PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
  reset-x              PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known
signoff: SIGNED OFF, every step passed
```

Variant a:

```
SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  build                PASS   merge_gds: wrote build/a/backend/pingtung_ddc.gds
  handoff              PASS   handoff: PASS, 9 files in build/a/handoff
  signoff run          OPEN   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals
  clock-report-final   PASS   clock_report: PASS
  utilization          FAIL   utilization: FAIL, 30.57% outside 50% to 56%
  utilization-final    PASS   utilization: PASS, 31.94% within 0% to 100%
  vt-mix               PASS   vt_mix: PASS, SLVT 4.1%, RVT 92.6% of 47551 cells
  leakage              PASS   leakage: PASS, 0.0409 mW
  scan-shift-sim       PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
  reset-x              PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known
signoff: NOT SIGNED OFF, 2 of 10 steps did not pass
```

Both rebuilt exactly the final layouts of run vt-floor-3, and both record
checks passed against `runs/signoff.csv`.

Pending (`signoff/pending`):

| Key | Figure | Cause |
|---|---|---|
| `pingtung_ddc-a:goals:die_area_um2` | 39,214 um2 against at most 22,800 | variant a's 84 um coefficient macro must stand upright (runs pin-access, route-3 to route-5) |
| `utilization-a` (the project's check) | 30.6% placed against 53% | the same |

Variant b has no pending row. The testbench's pending list is the locked
single row `*`, and no bench item is listed.

## Earlier releases

| Release | Commit | Variant a | Variant b | Records |
|---|---|---|---|---|
| 1.1 | f7ee6b3 | SIGNOFF OPEN (run release-a2): outline goal open, setup +2.0 ps | SIGNOFF OPEN (run release-b1): power and ir open on 'tool:' rows, because the limits then charged a `fakeram_256x128` that variant b lacks | `runs/release-a2.rst`, `runs/release-b1.rst` |
| 1.0 | 5b38b40 | SIGNOFF OPEN (run release-1, configuration name `pingtung_ddc`): outline goal open, setup +2.0 ps | none | `runs/release-1.rst` |
