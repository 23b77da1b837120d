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

Both variants were released as 1.1 from commit f7ee6b3 (runs release-a2 and
release-b1, `make signoff` on a clean checkout). Neither is signed off: only
a SIGNOFF PASS would be.

**Variant a, release 1.0's design: SIGNOFF OPEN (run release-a2).** The
coefficient memory is one `fakeram_256x128`, as the requirements' memory list
names it, and the block has eight macros. The 84 um macro must stand
upright, because on its side no pin access passed the router's checker and
the DRC deck (runs route-3 to route-5), so the die is 442.8 x 88.56 um
(39,214 um2) against the specification's 22,800 um2, and the starting
utilization is 30.1% against 53%. Every other check of the sign-off command
passes, and the build gives release 1.0's figures exactly.

![Variant a: final layout of run release-a2, drawn by make picture](doc/layout_a.png)

**Variant b, derivative B: SIGNOFF OPEN (run release-b1).** The coefficient
memory is two `fakeram_256x64`, which stand upright side by side in the
zoom column, so the block has nine macros. This differs from the
requirements' memory list. The die is 334.8 x 66.96 um (22,418 um2), within
the specification's outline, at 53.4% starting utilization. Every check of
the sign-off command that runs passes. Its power and ir checks stop on the
locked limits, which charge the `fakeram_256x128` that variant b does not
have, so both stand on 'tool:' rows, and the project's IR estimate stands in
for them (2.60% against 3%, run ir-b).

![Variant b: final layout of run release-b1, drawn by make picture](doc/layout_b.png)

Both variants have five delay-line banks, where the requirements' memory
list, written for the planned four MACs per rail, names four (review finding
R24). The variant is chosen by a define in its design file
(`designs/a.json`, `designs/b.json`), and the RTL builds variant a when
neither is given.

## Targets and results

Variant a's figures come from run release-a2 and variant b's from run
release-b1, both on commit f7ee6b3 (the sign-off command's `report.json`, or
the project's own script where the source column names it, run on the same
layout), unless a cell names another run. Variant a's figures equal those of
release 1.0 (run release-1, commit 5b38b40). The SRAM macros have
typical-only timing views, derated by 10% at SS and FF, so every figure that
involves a macro path is an estimate, and so are power and IR drop, which
rest on the planned macro power.

| Target | Specification | Variant a | Variant b | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +2.0 ps (func), +514 ps (shift); +30.9 ps before Vt recovery (run vt-2) | +7.4 ps (func), +344 ps (shift); +17.0 ps before Vt recovery (run vt-b) | sign-off slack |
| Hold at FF | 8 ps uncertainty | +7.1 ps (func and shift) | +9.1 ps (func and shift) | sign-off slack |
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
| Static IR drop per rail | 3% | 1.95% (13.6 mV); own estimate 2.60% (run ir-b) | **sign-off check stops (tool row)**; own estimate 2.60% (18.2 mV, run ir-b) | sign-off ir; `scripts/ir_estimate.tcl` |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 3.5%, RVT 93.4% after recovery (11.6% and 75.7% before, run vt-2) | SLVT 2.9%, RVT 93.0% (7.2% and 82.5% before, run vt-b) | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0728 mW before, 0.0374 mW after (run vt-2) | 0.0504 mW before, 0.0318 mW after (run vt-b) | `scripts/measure_leakage.tcl` |
| Power on the workload | none | 84.7 mW, of which macros 55.3 mW | **sign-off check stops (tool row)**; 92.9 mW at a fixed activity of 0.2, macros 58.5 mW (run ir-b) | sign-off power; `scripts/ir_estimate.tcl` |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | 99.7% and 99.1% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved | proved | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | none (48 of the die's 238 windows) | none; DRC at seeds 1 to 3 covered 106 of 238 windows (run drc-b) | sign-off routing, drc, lvs |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | models within 2.2 ps of flat timing (run handoff-1) | models within 1.71 ps of flat timing (run handoff-b) | `make handoff` |
| Scan | eight chains, full scan | 7 x 1,122 or 1,123 on clk, 428 on pclk | the same | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | never unknown | known after both resets | known after both resets | `make reset-x` |
| Hold buffers | plan: 800 to 1,600 | 2,351: macro 1,518, functional 439, shift 394 | 1,860: macro 346, functional 1,058, shift 456 (run hold-b1) | `scripts/classify_hold_buffers.tcl` after global route |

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

![Variant a: placed design with each column's units coloured, drawn by make picture](doc/placement_a.png)

![Variant b: placed design with each column's units coloured, drawn by make picture](doc/placement_b.png)

## Closed and open

Closed in runs release-a2 and release-b1: function (design, bench, coverage,
mutants, gate-level simulation), logic (size, structure, crossings,
equivalence with the synthesized netlist and with the RTL), timing in both
modes at SS, TT and FF (slack, clocks, corners, parasitics, electrical, sdc,
constraints, exceptions), placement, grid, macros, routing, DRC, LVS and the
run record, in both variants; power and IR drop in variant a. The project's
own checks pass on both layouts except variant a's starting utilization: the
clock report, the Vt mix, leakage, the IR estimate, the scan shift through
all chains and the reset check, and `make handoff` writes and checks every
view. Timing was closed within the SLVT cap, and leakage was then recovered
by Vt swaps on the routed design.

Open:

- Variant a misses the outline: the die is 39,214 um2 against at most
  22,800 um2, and the starting utilization 30.1% against 53%
  (`make utilization` fails). On its side its coefficient macro's M4 pins lie
  under its own M4 obstruction, so it stands upright and the core is
  84.24 um tall (runs route-3 to route-5).
- Variant b's power and ir checks stop with "power.macro_mw:
  fakeram_256x128 must be a macro of the layout, with a power above zero":
  the locked limits, which both variants include, charge a macro that
  variant b does not have. The command cannot serve this variant as
  configured, so both checks stand on 'tool:' rows, and `make ir-estimate`
  stands in. It reads 0.65 points above the sign-off command on variant a, so
  variant b's 2.60% leaves some margin, but it is an estimate and not
  sign-off.
- Variant b differs from the requirements' memory list: nine macros, with the
  coefficient memory as two `fakeram_256x64`. Variant a keeps the list's
  coefficient macro but misses the outline. Both have five delay-line banks
  where the list names four (review finding R24).
- Hold buffers: 2,351 in variant a and 1,860 in variant b, over the plan's
  800 to 1,600. In variant b the macro clocks were moved earlier, which cut
  the macro class from 1,406 to 346 but added functional ones, mostly the
  MAC lanes' own transfers and the NCO configuration's (run hold-b1).
- Setup closes with 2.0 ps (variant a) and 7.4 ps (variant b) after Vt
  recovery, which stops at 5 ps of the flow's own slack.
- The DRC deck checks a sample of the die's windows on each run: 83 of variant
  b's 238 windows were drawn by none of six seeds (run drc-b).
- One mutant survives and changes no output (runs/mutants.rst).
- The halfband passband edge is 0.355 of the output rate, not the plan's
  0.36, since 23 taps give only 59.6 dB at 0.36 (review finding R14).
- The hand-off GDS holds the macros as empty cells, because the kit has no
  layout for them.

## Release 1.1, commit f7ee6b3

One `make signoff` for each variant on a clean clone of commit f7ee6b3,
beside the specification's folder, with an empty build folder and an empty
HOME (runs release-a2 and release-b1, lines in `runs/release-a2.txt` and
`runs/release-b1.txt`). Both rebuilt their layouts exactly: variant a's final
DEF is release 1.0's, and variant b's is that of run closure-b2.

Variant a:

```
SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  build                PASS   merge_gds: wrote build/a/backend/pingtung_ddc.gds
  handoff              PASS   handoff: PASS, 9 files in build/a/handoff
  signoff run          OPEN   SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals
  clock-report-final   PASS   clock_report: PASS
  utilization          FAIL   utilization: FAIL, 30.57% outside 50% to 56%
  utilization-final    PASS   utilization: PASS, 31.94% within 0% to 100%
  vt-mix               PASS   vt_mix: PASS, SLVT 3.5%, RVT 93.4% of 47551 cells
  leakage              PASS   leakage: PASS, 0.0374 mW
  ir-estimate          PASS   ir_estimate: PASS, VDD 18.19 mV 2.599%, VSS 17.87 mV 2.552%, at most 3%
  scan-shift-sim       PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
  reset-x              PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known
signoff: NOT SIGNED OFF, 2 of 11 steps did not pass
```

Variant b:

```
SIGNOFF OPEN pingtung_ddc-b (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
  build                PASS   merge_gds: wrote build/b/backend/pingtung_ddc.gds
  handoff              PASS   handoff: PASS, 9 files in build/b/handoff
  signoff run          OPEN   SIGNOFF OPEN pingtung_ddc-b (not signed off): 27 passed; open: power, ir
  clock-report-final   PASS   clock_report: PASS
  utilization          PASS   utilization: PASS, 54.15% within 50% to 56%
  utilization-final    PASS   utilization: PASS, 55.91% within 0% to 100%
  vt-mix               PASS   vt_mix: PASS, SLVT 2.9%, RVT 93.0% of 46475 cells
  leakage              PASS   leakage: PASS, 0.0318 mW
  ir-estimate          PASS   ir_estimate: PASS, VDD 18.18 mV 2.597%, VSS 18.09 mV 2.584%, at most 3%
  scan-shift-sim       PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
  reset-x              PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known
signoff: NOT SIGNED OFF, 1 of 11 steps did not pass
```

Pending (`signoff/pending`):

| Key | Figure | Cause |
|---|---|---|
| `pingtung_ddc-a:goals:die_area_um2` | 39,214 um2 against at most 22,800 | variant a's 84 um coefficient macro must stand upright (runs pin-access, route-3 to route-5) |
| `utilization-a` (the project's check) | 30.6% placed against 53% | the same |
| `pingtung_ddc-b:power` | the check stops | tool: the locked limits charge a `fakeram_256x128`, which variant b does not have |
| `pingtung_ddc-b:ir` | the check stops | tool: the same; `make ir-estimate` stands in (2.60%, run ir-b) |

The testbench's pending list is the locked single row `*`, and no bench
item is listed. Hand-off views of variant b (`make handoff VARIANT=b`, run
handoff-b): GDS 62.4 MB, LEF 30.5 kB, netlist 14.8 MB, SPEF 50.3 MB at SS and
at FF, Liberty 479 kB at SS and 504 kB at FF, SDC 4.1 kB and 3.8 kB.

## Release 1.0, commit 5b38b40

Release 1.0 was built before the variants had their own folders and names,
so its paths read `build/` and its configuration name `pingtung_ddc`.

One `make signoff` on a clean clone of commit 5b38b40, with an empty build
folder and an empty HOME (run release-1, lines in `runs/release-1.txt`):

```
SIGNOFF OPEN pingtung_ddc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  build                PASS   merge_gds: wrote build/backend/pingtung_ddc.gds
  handoff              PASS   handoff: PASS, 9 files in build/handoff
  signoff run          OPEN   SIGNOFF OPEN pingtung_ddc (not signed off): 27 passed; open: goals
  clock-report-final   PASS   clock_report: PASS
  utilization          FAIL   utilization: FAIL, 30.57% outside 50% to 56%
  utilization-final    PASS   utilization: PASS, 31.94% within 0% to 100%
  vt-mix               PASS   vt_mix: PASS, SLVT 3.5%, RVT 93.4% of 47551 cells
  leakage              PASS   leakage: PASS, 0.0374 mW
  scan-shift-sim       PASS   scan_shift_sim: PASS, 1024 bits through 8 chains
  reset-x              PASS   reset_x: PASS, out_valid, trig_out, pready and pslverr known
signoff: NOT SIGNED OFF, 2 of 10 steps did not pass
```

The figures in the table above are this run's, and equal those of run
signoff-6. The lock check reads N/A in a clone without the specification's
folder beside it. The release is made from this routed database with the
outline missed, so the design is not signed off in the required outline.

Pending (`signoff/pending`):

| Key | Figure | Cause |
|---|---|---|
| `pingtung_ddc:goals:die_area_um2` | 39,214 um2 against at most 22,800 | the 84 um coefficient macro must stand upright (runs pin-access, route-3 to route-5) |
| `utilization` | 30.6% placed against 53% | the same |

Hand-off views (`make handoff`, in `build/handoff`):

| View | Size |
|---|---|
| `pingtung_ddc.gds` (kit cells merged, macros as empty cells) | 70.7 MB |
| `pingtung_ddc.lef` | 31.5 kB |
| `pingtung_ddc.v` (netlist with scan) | 17.5 MB |
| `pingtung_ddc_SS.spef`, `pingtung_ddc_FF.spef` | 54.1 MB each |
| `pingtung_ddc_SS.lib`, `pingtung_ddc_FF.lib` | 484 kB, 504 kB |
| `pingtung_ddc_func.sdc`, `pingtung_ddc_shift.sdc` | 4.1 kB, 3.8 kB |
