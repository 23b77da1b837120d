# Pingtung-DDC

Pingtung-DDC is the trigger path of a real-time spectrum analyzer's
acquisition ASIC. It takes four real 12-bit ADC samples per cycle of a
1.125 GHz clock (4.5 GS/s), tunes a band to baseband with a block-parallel
NCO and four mixer lanes, decimates it by 4 in a halfband pair and by D (2 to
256) in a zoom decimator with five complex MACs per rail, and raises a
trigger when the band's smoothed power stays above a threshold for a minimum
number of samples. Filtered samples leave on a valid/ready stream, and a
512-sample pretrigger record is read over APB. It is one flat ASAP7 block in
two variants, which differ only in the coefficient memory. Variant b's
trigger can be made single-shot (`CTRL.SINGLE`). Derivative C is variant b
at 1.25 GHz (800 ps, 5.0 GS/s) in variant b's die, pins and pin order, with
each macro clock gated by its accesses. Release 1.7 mends two faults of the
status registers in every variant and lays each variant out anew.

## Variants

Release 1.7 is made from commit ffc994f for variant b and from commit
99831a6 for variant a and derivative C (runs release-b8, release-a10 and
release-c5, `make signoff` on a clean checkout of each commit). The commit
between the two renews variant b's sign-off figures in `runs/signoff.csv`
and adds a run record. The commits after ffc994f change records and
documents.

**Derivative C (variant c), variant b at 800 ps with gated macro clocks:
SIGNOFF PASS, and every step of its `make signoff` passed, the power step
among them (run release-c5, commit 99831a6): setup +19.1 ps at SS, hold
+8.2 ps at FF, 62.4 mW on the workload, in variant b's die, pins and pin
order.**
Derivative C builds from a copy of the locked RTL, model and testbench with
the single-shot patches (`eco/single/*.patch`), the status patches
(`patches/status/`) and C's own clock gates (`patches/c/`) applied. The gate
on each of the 14 macro clock pins is enabled by exactly the register that
drives the macro's own enable pin, with `scan_en` as its test enable, and
each memory wrapper asserts that a gated edge comes exactly when that
register is high. C has its own constraints, sign-off configuration
(`signoff/pingtung_ddc-c.toml`, whose frozen table holds its die, pins and
pin order to variant b's final layout) and flow settings
(`flow/settings_c.tcl`), which variants a and b never read. A project step
of its `make signoff` holds the workload's power to 72 mW and each macro to
the figure that its accesses give. The saving rests on the kit's macro
views, which charge every clock edge alike, so it is an estimate.

![Derivative C: final layout of run status-c1, rebuilt by runs release-c4 and release-c5, drawn by make doc-pictures](doc/layout_c.png)

**Variant b, derivative B: SIGNOFF PASS, and every step of its `make
signoff` passed (run release-b8, commit ffc994f): setup +30.8 ps at SS,
hold +8.3 ps at FF.**
Variant b builds from a copy of the sources with the single-shot patches
and then the status patches, so its single-shot trigger (`CTRL.SINGLE`,
doc/interface.rst, section Single-shot trigger) is synthesized with the rest
of the design, and all 664 of its spare cells in 47 clusters are free for a
later metal-only ECO. Its coefficient memory is two `fakeram_256x64`, which
stand upright side by side in the zoom column, so the block has nine macros.
This differs from the requirements' memory list, which names one
`fakeram_256x128` and seven macros. The die is 334.8 x 66.96 um
(22,418 um2) at 53.4% starting utilization. The metal-only ECO `single`,
which put the trigger on 11 spares of the earlier layout, and the ECO
targets stay in `eco/` and run at commit e05d370 (eco/README.rst).

![Variant b: final layout of run status-b3, rebuilt by run release-b8, drawn by make doc-pictures](doc/layout_b.png)

**Variant a, release 1.0's design: SIGNOFF OPEN on its outline goal alone
(run release-a10, commit 99831a6).** Variant a meets the
requirements' memory list in its coefficient memory, one `fakeram_256x128`,
but misses the outline. The 84 um macro must stand upright, because on its
side no pin access passed the router's checker and the DRC deck (runs
route-3 to route-5), so the die is 442.8 x 88.56 um (39,214 um2) against the
specification's 22,800 um2 and the starting utilization is 30.1% against
53%. Every other check of the sign-off command passes. It is not signed off.
It builds from a copy of the sources with the status patches, and it has
neither spare cells nor `CTRL.SINGLE`: its `CTRL[1]` reads 0 and ignores
writes.

![Variant a: final layout of run status-a1, rebuilt by runs release-a9 and release-a10, drawn by make doc-pictures](doc/layout_a.png)

Both variants have five delay-line banks, where the requirements' memory
list, written for the planned four MACs per rail, names four (review finding
R24), so variant a has eight macros and variant b nine. The variant is
chosen by a define in its design file (`designs/a.json`, `designs/b.json`;
`designs/c.json` takes variant b's), and the RTL builds variant a when
neither is given.

### Changes since release 1.6

In every variant `STATUS`, `RECORD_COUNT` and `TRIG_INDEX` now always
describe the same samples, and `STATE.DRAINED` never reads 1 while
`STATE.RUNNING` does (doc/interface.rst, section Registers). Each variant has
a new layout.

## Targets and results

Each variant's figures come from its layout of the release's flow (runs
status-a1, status-b3 and status-c1), which its release run rebuilt byte for
byte (the sign-off command's `report.json`, or the project's own script
where the source column names it, run on the same layout), unless a cell
names another run. The SRAM macros have typical-only timing views, derated
by 10% at SS and FF, so every figure that involves a macro path is an
estimate, and so are power and IR drop, which rest on the planned macro
power.

| Target | Specification | Variant a (run status-a1) | Variant b (run status-b3) | Derivative C (run status-c1) | Source |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +20.0 ps (func), +464.2 ps (shift); +22.8 ps before Vt recovery | +30.8 ps (func), +373.7 ps (shift); +31.9 ps before Vt recovery | 800 ps, 27 ps uncertainty: setup +19.1 ps (func), +255.0 ps (shift); +38.5 ps before Vt recovery | sign-off slack |
| Hold at FF | 8 ps uncertainty | +7.5 ps (func and shift) | +8.3 ps (func and shift) | +8.2 ps (func and shift) | sign-off slack |
| Vt recovery's setup floor | each endpoint at the smaller of its slack before and 17.8 ps | met, 2.19 ps to spare at the closest endpoint; the 8 ps guard rests on run vt-floor-r13 | met, 12.98 ps to spare at the closest endpoint; the 12 ps guard rests on run vt-floor-r13 | each endpoint at the smaller of its slack before and 16 ps: met, 3.08 ps to spare; the 3 ps guard rests on run agreement-c16 | `scripts/check_vt_floor.py` (run record status-1) |
| APB clock | 10 ns, asynchronous, 300 ps uncertainty | met in both modes | met in both modes | met in both modes | sign-off slack |
| Port budgets | ADC in 360 ps, stream 400 ps, trigger out 490 ps, APB 5 ns | met | met | the same budgets, leaving 413, 373 and 283 ps at 800 ps: met | sign-off slack, sdc |
| Port registers against the mean clock arrival | within 44 ps | 10.8 ps SS, 5.2 ps FF | 16.3 ps SS, 10.8 ps FF | within 40 ps: 21.5 ps SS, 14.3 ps FF | `scripts/clock_report.tcl` |
| Clock skew, insertion, slew | slew 60 ps | 26.4 ps, 259 ps, 19.8 ps | 43.2 ps, 255 ps, 19.6 ps | 46.8 ps, 244 ps, 36.7 ps (BUFx4f leaves) | `scripts/clock_report.tcl` at SS; sign-off clocks (slew) |
| Throughput | at least 4.0 ADC samples per cycle | 4.0 | 4.0 | 4.0 (5.0 GS/s) | bench workload run |
| Trigger latency after the zoom output | at most 9 cycles | 7 | 7 | 7 | bench workload run |
| Status registers | `STATUS`, `RECORD_COUNT` and `TRIG_INDEX` of the same samples; `RUNNING` and `DRAINED` never 1 together | `status_firing`, `status_stop` and the rule on every `STATUS` read pass; `state_skew`: 0 of 600 restarts | the same | the same, at 800 ps | bench; `make state-skew` |
| Macros | seven in the requirements' list | 8 | 9 | 9 | sign-off macros |
| Placed cells | about 50,000 (ceiling 100,000) | 46,466 (42,379 synthesized) | 46,753 (42,449 synthesized), 664 of them unused spares | 48,116 (43,525 synthesized for 800 ps), 664 of them unused spares | sign-off placement, size |
| Outline | 5:1, die at most 22,800 um2 | **442.8 x 88.56 um, 39,214 um2 (missed, listed)** | 334.8 x 66.96 um, 22,418 um2 | 334.8 x 66.96 um, 22,418 um2, variant b's die, pins and pin order (frozen check) | sign-off goals |
| Utilization | 53% at the start | **30.1% at the floorplan, 30.5% placed (missed, listed)**, 31.5% final | 53.4% at the floorplan, 54.5% placed, 56.4% final | 54.0% at the floorplan (at most 56%), 55.0% placed, 56.4% final | `scripts/measure_utilization.tcl` |
| Static IR drop per rail | 3% | VDD 2.00% (14.0 mV), VSS 1.99% (13.9 mV) | VDD 1.92% (13.4 mV), VSS 1.96% (13.7 mV) | VDD 1.27% (8.9 mV), VSS 1.13% (7.9 mV) | sign-off ir |
| Power on the workload | none | 83.1 mW, of which macros 55.4 mW | 86.7 mW, of which macros 58.6 mW | 62.4 mW at 1.25 GHz, of which macros 34.4 mW with their fixed charges | sign-off power |
| Macro clock pins | none; at most 72 mW in all for C, each macro within its access count's figure | 13 pins, every edge | 14 pins, every edge | 14 gated pins: 16.4 mW, each macro within 0.006 mW of its figure | sign-off power; `scripts/check_power.py` |
| Macro charges | per master, in each variant's limits | banks 2.0 mW, 256x128 2.5 mW, 256x64 1.2 mW | banks 2.0 mW, 256x64 1.25 mW | scaled by the clock: banks 2.23 mW, 256x64 1.39 mW | the specification's limits |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 2.6%, RVT 89.7% | SLVT 4.0%, RVT 92.6% | SLVT 3.6%, RVT 87.8% | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0318 mW before, 0.0246 mW after | 0.0824 mW before, 0.0358 mW after | 0.0482 mW before, 0.0255 mW after | `scripts/measure_leakage.tcl` |
| Coverage | 90% of lines and branches | 99.72% and 99.12% on the patched sources | 99.72% and 99.13% on the patched sources | 99.72% and 99.13% on the patched sources | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved, 8,285 of 8,285 registers and 1,019 of 1,019 macro inputs | proved, 8,287 registers' clocks and resets, 8,331 next states, 1,030 macro inputs | proved, 8,287 registers' clocks and resets, 8,348 next states, 1,030 macro inputs | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | none; DRC at seed 1 PASS | none; DRC at seed 1 PASS | none; DRC at seed 1 PASS | sign-off routing, drc, lvs |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | models within 1.21 ps of flat timing (runs release-a9, release-a10) | models within 1.90 ps of flat timing (run release-b8) | models within 1.98 ps of flat timing (runs release-c4, release-c5) | `make handoff` |
| Scan | eight chains, full scan | 7 x 1,122 or 1,123 on clk, 428 on pclk | 7 x 1,129 or 1,130 on clk, 435 on pclk, spare flops included | as variant b; 1,024 bits through 8 chains | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | never unknown | known after both resets | known after both resets | known after both resets | `make reset-x` |
| Hold buffers | budgets: 800 to 1,600 at the macro inputs; all buffers, the tree and hold fixing within 20% over the synthesized cells | macro 1,090, functional 291, shift 334 after global route; placed cells 9.6% over synthesized | macro 394, functional 694, shift 419 after global route; placed cells 8.6% over synthesized, spares aside | macro 212, functional 1,196, shift 508 after global route, 1,916 in all (release 1.6: 1,227); placed cells 9.0% over synthesized, spares aside | `scripts/classify_hold_buffers.tcl` |
| Spare cells | about 1 to 2% of placed cells, no cell more than about 15 um from a cluster | none | 664 in 47 clusters (1.4%), farthest cell 15.4 um, all intact | 664 in 47 clusters, farthest cell 15.2 um, all intact | `scripts/check_spares.py` |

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
| `make eco-metal ECO=NAME`, `eco-checks`, `eco-drc`, `eco-picture` | A metal-only ECO of variant b from `eco/NAME`, its scan and spare checks, DRC until every window that it crosses is drawn, and a picture of its region; the ECOs in `eco/` were written for variant b's layout at commit e05d370 and run at that commit, outside the build and CI (`eco/README.rst`) |
| `make sources` | The variant's copy of the locked sources with its patches applied, in `build/VARIANT/source` (`patches/README.rst`) |
| `make state-skew` | `STATE.RUNNING` and `STATE.DRAINED` across 600 restarts of the data path by `rst_n`, with each flag's path to its synchronizer 300 ps late, on the variant's RTL |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC of both modes, in `build/VARIANT/handoff`, with the models checked against flat timing |
| `make picture` | The placed design with its units' columns coloured, and the final layout |
| `make doc-pictures` | The same pictures scaled to 1600 pixels, written to `doc/` for this README |
| `make macro-accesses` | Derivative C: each macro clock pin's enabled edges in the workload run, and each macro's expected power with gated clocks, written to `signoff/pingtung_ddc-c.power.tsv` from the sign-off folder of the layout before the gates (`MACRO_ACCESS_BEFORE`) |
| `make power-budget` | Derivative C: the sign-off power against 72 mW and each macro instance against that table |
| `make held-hashes` | Detailed placement, then the synthesized netlist and placed DEF of variant a or b held to the release's by their hashes in `flow/release.sha256` |
| `make signoff` | Every stage from a clean checkout, the whole sign-off command and the project's own checks; for variants a and b also the final DEF held to the release's, and for variant c first variant b's layout, which must be the release's, and last the power step |

Every target takes `VARIANT=a` (the default), `VARIANT=b` or `VARIANT=c` and
builds in `build/VARIANT`. `build/` should be a link to a folder outside the checkout
(for example under /var/cache), since the databases are large.

`make ci` (22 minutes on a clean clone of commit ffc994f, beside three release runs) runs, for each variant, the sign-off command's lock,
design, bench, coverage and mutant checks on the variant's patched copy, the
`STATE` skew bench, the flow through global placement, the spare stage and
scan stitching with the floorplan, scan and constraint checks, detailed
placement with the hash check of `make held-hashes`, and equivalence of the
stitched netlist with the RTL, beside the halfband design check. The hash
check runs for variants a and b alone. It routes no variant and runs no
whole sign-off, which `make signoff` does.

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
- [patches/README.rst](patches/README.rst): the source patches of each
  variant.
- [eco/README.rst](eco/README.rst): how to write and run a metal-only ECO.
- [runs/](runs/): the run table and a record of each run that decided
  something.

![Variant a: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_a.png)

![Variant b: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_b.png)

![Derivative C: placed design with each column's units coloured, drawn by make doc-pictures](doc/placement_c.png)

## Closed and open

Derivative C has SIGNOFF PASS at 800 ps in run release-c5, and every step
of its `make signoff` passed: the build of variant b's layout held to the
release's, C's own build, the hand-off views, the sign-off command's checks
(the frozen check of die, pins and pin order against variant b among them),
the clock report with its 40 ps window, utilization, the Vt mix, leakage,
the scan shift through all 8 chains, the spare check, the reset check, the
`STATE` skew bench and the power step (62.45 mW against at most 72 mW, every
macro within 0.006 mW of the figure that its accesses give). Variant b has
SIGNOFF PASS in run release-b8, and every step of its `make signoff`
passed. Variant a is SIGNOFF OPEN on its outline goal alone in run
release-a10, and its utilization step fails as listed. Each release run
rebuilt its development layout byte for byte (runs status-a1, status-b3 and
status-c1), and CI holds the synthesized netlists and placed DEFs of a and b
to the release's.

Closed in every variant's release run: function (design, bench, coverage,
mutants, gate-level simulation on the synthesized and the final netlist),
logic (size, structure, crossings, equivalence with the synthesized netlist
and with the RTL), timing in both modes at SS, TT and FF (slack, clocks,
corners, parasitics, electrical, sdc, constraints, exceptions), placement,
grid, macros, routing, power, IR drop, DRC at seed 1, LVS and the run
record, and C's frozen check against variant b's layout. The project's own
checks pass on all three layouts, except variant a's starting utilization:
the clock report, utilization, the Vt mix, leakage, the scan shift through
all chains, the spare check, the reset check, the `STATE` skew bench, C's
power step, and `make handoff`, which writes and checks every view. Timing
was closed within the SLVT cap, and leakage was then recovered by Vt swaps
on the routed design, above the setup floor, which was checked again on
each new layout (run record status-1).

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
- A stop in the one cycle between a firing and the record's write still lets
  the pulse leave on `trig_out` while `TRIGGERED` stays 0. `trig_out` is a
  pin, not a status register, and the interface document leaves it free
  whether a sample within five cycles of the stop reaches the trigger,
  `trig_out`, `STATUS` and the record, so it was left as it is.
- Two mutants of the new logic survive the sign-off bench: `entry_valid`
  dropped from the ARMED copy's load, which changes no output, and the
  DRAINED mask removed, which only a skew shows and which `make state-skew`
  catches (run record status-1). No draw of the sign-off command held a
  mutant of the new logic, so they were applied by hand.
- C's layout takes 1,916 hold buffers after global route, against 1,227 in
  release 1.6's (functional 1,196 against 532), for one more register and a
  gate. The layouts are sensitive to small netlist changes (runs g5 to g7).
- The Vt stage's guard over its floor was measured on earlier layouts (runs
  vt-floor-r13 and agreement-c16), and the stage's agreement with sign-off
  was not measured again on these; the floor itself was checked on each.
  In derivative C the router's timer reads some multi-input cells slower
  than sign-off's, by up to 16 ps at an endpoint (run agreement-c16).
- DRC ran at seed 1 alone on the new layouts, in the sign-off runs; the deck
  checks a sample of the die's windows at each seed.
- C's power saving rests on the kit's macro views, which charge 1.345 pJ at
  every edge of a clock pin and are typical-only, so the 62.4 mW is an
  estimate; a compiled SRAM that gates its own clock would make the gates
  save less. The fixed macro charges (16.7 mW) stay in the figure.
- The leakage figures of the leakage step and of sign-off are the timer's
  state-dependent leakage, which counts combinational cells at about half
  their Liberty leakage (run leakage-bc).
- C's expected macro power table (`signoff/pingtung_ddc-c.power.tsv`) was
  generated from release 1.5's sign-off folder, which no committed file
  rebuilds.
- One mutant of the released design survives and changes no output
  (runs/mutants.rst).
- The halfband passband edge is 0.355 of the output rate, not the plan's
  0.36, since 23 taps give only 59.6 dB at 0.36 (review finding R14).
- The hand-off GDS holds the macros as empty cells, because the kit has no
  layout for them.

## Release 1.7

One `make signoff` for each variant on a clean clone of its release commit,
beside the specification's folder, with an empty build folder and an empty
HOME: runs release-b8 (commit ffc994f), release-a10 and release-c5 (commit
99831a6), with their lines in `runs/release-b8.txt`, `runs/release-a10.txt`
and `runs/release-c5.txt`. CI on a clean clone of ffc994f with an empty
HOME: 15 passed, 0 failed, 1,349 s.

Derivative C, its final DEF run status-c1's byte for byte (sha256
`c61d392b...`):

```
SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  base-b                   PASS   held: PASS, each file matches flow/release.sha256
  build                    PASS   merge_gds: wrote build/c/backend/pingtung_ddc.gds
  handoff                  PASS   handoff: PASS, 9 files in build/c/handoff
  signoff run              PASS   SIGNOFF PASS pingtung_ddc-c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  (clock-report-final, utilization 54.97%, utilization-final 56.38%, vt-mix, leakage 0.0255 mW,
  scan-shift-sim, check-spares and reset-x: each PASS)
  state-skew               PASS   state_skew: PASS, RUNNING and DRAINED never both 1 in 600 restarts with either flag 300 ps late
  power-budget             PASS   power: PASS, 62.45 mW (at most 72.0), 9 of 9 macro instances within their expected power
signoff: SIGNED OFF, every step passed
```

Variant b, its final DEF run status-b3's byte for byte (sha256
`1880a6e5...`):

```
SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  build                    PASS   merge_gds: wrote build/b/backend/pingtung_ddc.gds
  final-def                PASS   held: PASS, each file matches flow/release.sha256
  handoff                  PASS   handoff: PASS, 9 files in build/b/handoff
  signoff run              PASS   SIGNOFF PASS pingtung_ddc-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  (clock-report-final, utilization 54.54%, utilization-final 56.38%, vt-mix, leakage 0.0358 mW,
  scan-shift-sim, check-spares 664 intact and reset-x: each PASS)
  state-skew               PASS   state_skew: PASS, RUNNING and DRAINED never both 1 in 600 restarts with either flag 300 ps late
signoff: SIGNED OFF, every step passed
```

Variant a, its final DEF run status-a1's byte for byte (sha256
`fb20c171...`):

```
SIGNOFF OPEN pingtung_ddc-a (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  final-def                PASS   held: PASS, each file matches flow/release.sha256
  utilization              FAIL   utilization: FAIL, 30.50% outside 50% to 56%
  (the other eleven steps PASS, state-skew among them)
signoff: NOT SIGNED OFF, 2 of 13 steps did not pass
```

The records of this release's earlier candidate runs (release-a9, release-b7
and release-c4) are in `runs/`.

Pending (`signoff/pending`):

| Key | Figure | Cause |
|---|---|---|
| `pingtung_ddc-a:goals:die_area_um2` | 39,214 um2 against at most 22,800 | variant a's 84 um coefficient macro must stand upright (runs pin-access, route-3 to route-5) |
| `utilization-a` (the project's check) | 30.5% placed against 53% | the same |

Variants b and c have no pending row. The project holds no `tb/pending`, which the sign-off command reads as an
empty list.

## Earlier releases

| Release | Commit | Variant a | Variant b and derivative C | Records |
|---|---|---|---|---|
| 1.6 | b08228f (b: 308fadf) | SIGNOFF OPEN (run release-a8): outline goal open, release 1.2's layout | b: base and ECO `single` SIGNOFF PASS (run release-b6), every step but `eco-drc`; C: SIGNOFF PASS with every step (run release-c3), 62.6 mW with gated macro clocks | `runs/release-a8.rst`, `runs/release-b6.rst`, `runs/release-c3.rst` |
| 1.5 | e09b32b | SIGNOFF OPEN (run release-a6): outline goal open, release 1.2's layout | b: base and ECO SIGNOFF PASS (run release-b5), every step but `eco-drc`; C at 800 ps: SIGNOFF PASS with every step (run release-c1), 95.7 mW | `runs/release-a6.rst`, `runs/release-b5.rst`, `runs/release-c1.rst` |
| 1.4 | cee02ab | SIGNOFF OPEN (run release-a5): outline goal open, release 1.2's layout | base and ECO `single` SIGNOFF PASS (run release-b4), every step but `eco-drc` (seed 21 met a full disk) | `runs/release-a5.rst`, `runs/release-b4.rst`, `runs/release-b4-drc.txt` |
| 1.3 | cd1f734 | SIGNOFF OPEN (run release-a4): outline goal open, release 1.2's layout | SIGNOFF PASS (run release-b3), with 649 spares: setup +30.1 ps, hold +6.4 ps | `runs/release-a4.rst`, `runs/release-b3.rst` |
| 1.2 | ce49c99 | SIGNOFF OPEN (run release-a3): outline goal open, setup +25.5 ps | SIGNOFF PASS (run release-b2), no spares: setup +18.1 ps, hold +9.3 ps | `runs/release-a3.rst`, `runs/release-b2.rst` |
| 1.1 | f7ee6b3 | SIGNOFF OPEN (run release-a2): outline goal open, setup +2.0 ps | SIGNOFF OPEN (run release-b1): power and ir open on 'tool:' rows, because the limits then charged a `fakeram_256x128` that variant b lacks | `runs/release-a2.rst`, `runs/release-b1.rst` |
| 1.0 | 5b38b40 | SIGNOFF OPEN (run release-1, configuration name `pingtung_ddc`): outline goal open, setup +2.0 ps | none | `runs/release-1.rst` |
