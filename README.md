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

![Routed layout of run signoff-3, drawn by flow/picture.tcl](doc/layout.png)

**Status: not signed off.** The RTL is frozen at commit 2e5b80e and the
layout is routed with timing met at both corners, but the sign-off command
still fails routing, DRC and LVS, almost all of it at the rotated coefficient
memory's pins. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from run signoff-3 on commit 88677a6 (the sign-off command's
`report.json`, or the project's own script where the source column names it,
run on the same layout). Timing rests on typical-only SRAM views with a 10%
derate, so every figure that involves a macro path is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, 27 ps uncertainty | setup slack +9.6 ps (func), +455 ps (shift) | sign-off slack |
| Hold at FF | 8 ps uncertainty | hold slack +8.3 ps | sign-off slack |
| APB clock | 10 ns, asynchronous, 300 ps uncertainty | met in both modes | sign-off slack |
| Port budgets | ADC in 360 ps, stream 400 ps, trigger out 490 ps, APB 5 ns | met | sign-off slack, sdc |
| Port registers against the mean clock arrival | within 44 ps | 7.5 ps (sign-off); 8.6 ps SS, 6.7 ps FF | sign-off clocks; `scripts/clock_report.tcl` |
| Clock skew, insertion, slew | no limit; slew 60 ps | 34.7 ps, 229 ps, 17.6 ps | sign-off clocks |
| Throughput | at least 4.0 ADC samples per cycle | 4.0 | bench workload run |
| Trigger latency after the zoom output | at most 9 cycles | 7 | bench workload run |
| Placed cells | about 50,000 (ceiling 100,000) | 43,550 (38,849 synthesized) | sign-off placement, size |
| Outline | 5:1 | 324.0 x 64.8 um | sign-off placement |
| Utilization | 53% at the start | 53.3% placed, 55.6% final | `scripts/measure_utilization.tcl` |
| Static IR drop per rail | 3% | 2.07% (14.5 mV) | sign-off ir |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 3.7%, RVT 91.9% after recovery (14.3% and 72.7% before) | `scripts/measure_vt_mix.tcl` |
| Standard-cell leakage at TT | before and after recovery | 0.0704 mW before, 0.0279 mW after (60% less) | `scripts/measure_leakage.tcl` |
| Power on the workload | none | 73.1 mW, of which macros 47 mW | sign-off power |
| Coverage | 90% of lines and branches | 99.7% and 99.1% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% | sign-off mutants |
| Equivalence | routed netlist equal to RTL | proved | sign-off equiv, rtl |
| Routing, DRC, LVS | no marker | 688 router markers, 5 DRC markers, 3 shorts | sign-off routing, drc, lvs |
| Scan | eight chains, full scan | 7 x 1,020 or 1,021 on clk, 406 on pclk, all shift | `scripts/scan_shift_sim.sh` |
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

Closed in run signoff-3, whose verdict is SIGNOFF OPEN: function (design,
bench, coverage, mutants, gate-level simulation), logic (size, structure,
crossings, equivalence with the synthesized netlist and with the RTL),
timing in both modes at SS, TT and FF (slack, clocks, corners, parasitics,
electrical, sdc, constraints, exceptions), placement, grid, macros, power, IR
drop and goals. The project's own checks pass: the clock report,
utilization, Vt mix, leakage, scan shift and reset checks. Timing was closed
within the SLVT cap and leakage then recovered by Vt swaps on the routed
design (runs/vt-1.rst).

Open:

- Routing, DRC and LVS. About 670 of the 688 router markers lie at the
  coefficient macro, which must lie on its side in this outline, and whose
  pins cannot be reached on its side without touching its own M4 obstruction
  (review finding R17 in doc/design_review.rst). No router setting removes
  them. The outline, the memory's shape or its view needs an architecture
  decision. The rest are residual router faults at two delay banks' pin faces.
- The hand-off's SPEF and Liberty views, which extraction refuses while the
  layout has shorts.
- Two mutants survive: one inverts a delay-bank address bit for reads and
  writes alike and changes no output, and one shows only with pclk slower
  than about 30 MHz, below the specified 100 MHz (runs/mutants.rst).
- The flow inserts about 3,600 hold buffers, over the plan's 800 to 1,600.
- The design holds 43,550 placed cells, about 12% under the planned 50,000,
  because the four delay-line macros fix MACS_PER_RAIL at 4 (runs/sizing.rst).
- The halfband passband edge is 0.355 of the output rate, not the plan's
  0.36, since 23 taps give only 59.6 dB at 0.36 (review finding R14).
