# Pingtung-DDC

Pingtung-DDC is the trigger path of a real-time spectrum analyzer's
acquisition ASIC. It takes four real 12-bit ADC samples per cycle of a
1.125 GHz clock (4.5 GS/s), tunes a band to baseband with a block-parallel
NCO and four mixer lanes, decimates it by 4 in a halfband pair and by D (2 to
256) in a zoom decimator with four complex MACs, and raises a trigger when the
band's smoothed power stays above a threshold for a minimum number of
samples. Filtered samples leave on a valid/ready stream, and a 512-sample
pretrigger record is read over APB. It is one flat ASAP7 block with seven SRAM
macros in a 5:1 outline.

![Routed layout of run signoff-5, drawn by flow/picture.tcl](doc/layout.png)

**Status: the sign-off command passes; one requirement is missed.** Run
signoff-5 on commit 917e716 gave SIGNOFF PASS with every check met. The
starting utilization is 27.8% against the requirements' 53%, because the
84 um coefficient macro must stand upright (its pins cannot be reached on its
side, review finding R17), which makes the 5:1 die 442.8 x 88.56 um. That
miss stands in `signoff/pending`, and `make signoff` reports it.

## Targets and results

Figures come from run signoff-5 on commit 917e716 (the sign-off command's
`report.json`, or the project's own script where the source column names it,
run on the same layout). Timing rests on typical-only SRAM views with a 10%
derate, so every figure that involves a macro path is an estimate, and so
are power and IR drop.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +8.7 ps (func), +414 ps (shift) | sign-off slack |
| Hold at FF | 8 ps uncertainty | hold slack +6.7 ps | sign-off slack |
| APB clock | 10 ns, asynchronous, 300 ps uncertainty | met in both modes | sign-off slack |
| Port budgets | ADC in 360 ps, stream 400 ps, trigger out 490 ps, APB 5 ns | met | sign-off slack, sdc |
| Port registers against the mean clock arrival | within 44 ps | 11.9 ps (sign-off); 9.2 ps SS, 11.4 ps FF | sign-off clocks; `scripts/clock_report.tcl` |
| Clock skew, insertion, slew | no limit; slew 60 ps | 24.7 ps, 243 ps, 17.7 ps | sign-off clocks |
| Throughput | at least 4.0 ADC samples per cycle | 4.0 | bench workload run |
| Trigger latency after the zoom output | at most 9 cycles | 7 | bench workload run |
| Placed cells | about 50,000 (ceiling 100,000) | 43,461 (38,945 synthesized) | sign-off placement, size |
| Outline | 5:1 | 442.8 x 88.56 um | sign-off placement |
| Utilization | 53% at the start | **27.8% at the floorplan, 28.0% placed (missed)**, 29.1% final | `scripts/measure_utilization.tcl` |
| Static IR drop per rail | 3% | 2.11% (14.8 mV) | sign-off ir |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 2.2%, RVT 91.6% after recovery (4.0% and 82.6% before) | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0284 mW before, 0.0215 mW after (24% less) | `scripts/measure_leakage.tcl` |
| Power on the workload | none | 72.7 mW, of which macros 47.2 mW | sign-off power |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | none | sign-off routing, drc, lvs |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | all written | `make handoff` |
| Scan | eight chains, full scan | 7 x 1,020 or 1,021 on clk, 408 on pclk, all shift | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | never unknown | known after both resets | `make reset-x` |

## Using it

You need the machine's sign-off command (`signoff`), which alone signs the
design off, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3 with SciPy (installed by CI with pip) do the rest.

| Command | What it does |
|---|---|
| `make ci` | The test command: halfband design check, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with the floorplan and constraint checks, and equivalence of that netlist with the RTL |
| `make place`, `cts`, `groute`, `route`, `eco`, `gds` | The flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC and Liberty at SS and FF in `build/handoff` |
| `make signoff` | Every stage from a clean checkout, the whole sign-off command and the project's own checks |

`build/` should be a link to a folder outside the checkout (for example under
/var/cache), since the databases are large.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic,
  pipeline, clocking and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome of
  every request that can meet another.
- [doc/integration.rst](doc/integration.rst): outline, pin order, supplies and
  scan chains for the top level.
- [doc/design_review.rst](doc/design_review.rst): the plan review's findings
  and what covers each.
- [runs/](runs/): the run table and a record of each run that decided
  something.

## Closed and open

Closed in run signoff-5, whose verdict is SIGNOFF PASS: function (design,
bench, coverage, mutants, gate-level simulation), logic (size, structure,
crossings, equivalence with the synthesized netlist and with the RTL),
timing in both modes at SS, TT and FF (slack, clocks, corners, parasitics,
electrical, sdc, constraints, exceptions), placement, grid, macros, routing,
power, IR drop, DRC, LVS and goals. The project's own checks pass on the same
layout: the clock report, the Vt mix, leakage, the scan shift through all
chains and the reset check, and `make handoff` writes every view. Timing was
closed within the SLVT cap and leakage then recovered by Vt swaps on the
routed design (runs/vt-1.rst). The DRC deck samples 81 of the die's 405
windows; a second draw of the trial layout was also clean (runs/route-2.rst).

Open:

- The starting utilization is 27.8% against 53%, and 28.0% once placed
  (`make utilization` fails).
  On its side the coefficient macro's M4 pins lie under its own M4
  obstruction, so it must stand upright, and the core must then be at least
  84.24 um tall. At 28% the placer packs the logic into the western two
  thirds of the die, and the rest holds decap and filler cells.
- Two mutants survive: one inverts a delay-bank address bit for reads and
  writes alike and changes no output, and one shows only with pclk slower
  than about 30 MHz, below the specified 100 MHz (runs/mutants.rst).
- The flow inserts about 3,000 hold buffers, over the plan's 800 to 1,600.
- The design holds 43,461 placed cells, about 13% under the planned 50,000,
  because the four delay-line macros fix MACS_PER_RAIL at 4 (runs/sizing.rst).
- The halfband passband edge is 0.355 of the output rate, not the plan's
  0.36, since 23 taps give only 59.6 dB at 0.36 (review finding R14).
