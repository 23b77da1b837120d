"""Macro accesses and expected gated macro power"""

import argparse
import json
import math
import os
import re
import shlex
import sys

from clock_power import DRIVER_PINS
from def_reader import read_def
from power_budget import is_macro, read_figures, read_macro_view, read_power_table

PIN_LINE = re.compile(r"^macro_access: pin (\S+) (\S+) (\S+) (\S+) edges (\d+) enabled (\d+) shift (\d+)$")
RUN_LINE = re.compile(r"^macro_access: run (\S+) cycles (\d+) end_ns ([0-9.]+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# The workload run's plusargs and clk period, from the design file
def workload_run(design):
    period = next(float(clock["period_ns"]) for clock in design["clocks"] if clock["port"] == "clk")
    return design["bench"]["plusargs"][0].split(), period


def read_run(log):
    pins = []
    summary = None
    passed = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            passed = passed or line == "BENCH PASS"
            match = PIN_LINE.match(line)
            if match:
                path, macro, clock, enable = match.group(1, 2, 3, 4)
                edges, enabled, shifted = (int(value) for value in match.group(5, 6, 7))
                wrapper = path.rsplit(".", 1)[0]
                pins.append({"wrapper": wrapper, "macro": macro, "clock": clock, "enable": enable, "edges": edges,
                             "enabled": enabled, "shift": shifted})
            match = RUN_LINE.match(line)
            if match:
                summary = {"top": match.group(1).rsplit(".", 1)[0], "cycles": int(match.group(2)),
                           "end_ns": float(match.group(3))}
    if not passed:
        raise ValueError(f"{log}: no BENCH PASS")
    if summary is None or not pins:
        raise ValueError(f"{log}: no probe lines")

    # Name pins by layout instance
    for pin in pins:
        if not pin["wrapper"].startswith(summary["top"] + "."):
            raise ValueError(f"{log}: {pin['wrapper']} is outside {summary['top']}")
        pin["instance"] = pin["wrapper"][len(summary["top"]) + 1:] + "." + pin["macro"]
    return pins, summary


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ValueError(f"{path}: no activity lines")
    return activity


def macro_clock_buffers(def_file, pins):
    _, connections, uses = read_def(def_file)
    drivers = {}
    for (instance, pin), net in connections.items():
        if pin in DRIVER_PINS and uses.get(net) == "CLOCK":
            drivers[net] = instance.replace("\\", "")
    nets = {(instance.replace("\\", ""), name): net for (instance, name), net in connections.items()}
    found = {}
    for pin in pins:
        net = nets.get((pin["instance"], pin["clock"]))
        if net not in drivers:
            raise ValueError(f"{def_file}: no clock driver of {pin['instance']}/{pin['clock']}")
        found[(pin["instance"], pin["clock"])] = drivers[net]
    return found


def main():
    parser = argparse.ArgumentParser(description="Count each macro clock pin's enabled edges in the workload run "
                                     "and write the expected power of each macro instance with gated clocks")
    parser.add_argument("--design", default="build/c/source/designs/c.json", help="design file of the sources")
    parser.add_argument("--root", default=".", help="folder that the design file's paths start from")
    parser.add_argument("--log", required=True, help="log of the workload run with tests/macro_access_probe.sv bound "
                        "into the wrappers, as make macro-accesses writes it")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run before gating")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run, to cross-check the counts")
    parser.add_argument("--def-file", help="final DEF of the same run, to estimate the macro clock buffers")
    parser.add_argument("--liberty", help="folder of the macro Liberty views")
    parser.add_argument("--tolerance", type=float, help="mW, instead of the one derived from the figures")
    parser.add_argument("--out", default="signoff/pingtung_ddc-c.power.tsv")
    args = parser.parse_args()
    command = "python3 scripts/macro_accesses.py " + shlex.join(sys.argv[1:])

    # Read the release result
    try:
        figures = read_figures(args.report)
        if "workload_ns" not in figures or "power_mw" not in figures:
            raise ValueError(f"{args.report}: no workload_ns or power_mw figure")
        window_ns = float(figures["workload_ns"])
        before_mw = float(figures["power_mw"])
        power = read_power_table(args.instances)
        with open(os.path.join(args.root, args.design)) as handle:
            design = json.load(handle)
    except (OSError, ValueError, KeyError) as error:
        print(f"macro_accesses: FAIL, {error}")
        return 1
    macros = sorted(name for name, row in power.items() if is_macro(row["cell"]))
    print(f"macro_accesses: {len(macros)} macro instances in {args.instances}, window {window_ns} ns, "
          f"power_mw {before_mw:.3f}")

    # Read the counts of the workload run
    try:
        plusargs, period_ns = workload_run(design)
        pins, summary = read_run(args.log)
        views = {power[name]["cell"]: read_macro_view(power[name]["cell"], args.liberty) for name in macros}
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"macro_accesses: FAIL, {error}")
        return 1
    cycles = summary["cycles"]
    length_difference = summary["end_ns"] - window_ns
    print(f"macro_accesses: {' '.join(plusargs)} ran {cycles} clk cycles at {period_ns} ns and ended at "
          f"{summary['end_ns']:.3f} ns, {length_difference:+.3f} ns from the window")
    if abs(length_difference) > period_ns:
        print("macro_accesses: FAIL, the run's length differs from the window by more than one clk period")
        return 1

    # Check the counts
    counted = {(pin["instance"], pin["clock"]): pin for pin in pins}
    expected_pins = {(name, pin) for name in macros
                     for pin, data in views[power[name]["cell"]]["pins"].items() if data["clock"]}
    problems = [f"no count for {name}/{pin}" for name, pin in sorted(expected_pins - set(counted))]
    problems += [f"{name}/{pin} is not a macro clock pin of {args.instances}"
                 for name, pin in sorted(set(counted) - expected_pins)]
    problems += [f"{len(pins) - len(counted)} pins counted twice"] if len(pins) != len(counted) else []
    problems += [f"{pin['instance']}/{pin['clock']} saw {pin['edges']} edges, not {cycles}"
                 for pin in pins if pin["edges"] != cycles]
    problems += [f"{pin['instance']}/{pin['clock']} saw {pin['shift']} edges in shift"
                 for pin in pins if pin["shift"]]
    for problem in problems:
        print(f"macro_accesses: {problem}")
    if problems:
        print(f"macro_accesses: FAIL, {len(problems)} problems with the counts")
        return 1

    # Cross-check with sign-off's activity
    disagreements = 0
    if args.activity:
        try:
            activity = read_activity(args.activity)
        except (OSError, ValueError) as error:
            print(f"macro_accesses: FAIL, {error}")
            return 1
        for pin in pins:
            enable = activity.get(f"{pin['instance']}.{pin['enable']}")
            clock = activity.get(f"{pin['instance']}.{pin['clock']}")
            if enable is None or clock is None:
                print(f"macro_accesses: FAIL, {args.activity} has no activity for {pin['instance']}")
                return 1
            from_duty = enable[1] * window_ns / period_ns
            from_clock = clock[0] * window_ns * 1e-9 / 2
            difference = pin["enabled"] - from_duty
            # The duty also counts the half period before the first edge and the tail after the last, so up to
            # one edge may differ.
            agrees = abs(difference) < 1.0 and abs(from_clock - cycles) < 1.0
            disagreements += 0 if agrees else 1
            print(f"macro_accesses: {pin['instance']}/{pin['clock']}: {pin['enabled']} of {cycles} edges enabled, "
                  f"activity {from_duty:.2f} from the duty of {pin['enable']} and {from_clock:.2f} cycles from "
                  f"{pin['clock']}, {'agrees' if agrees else 'DIFFERS'}")
        print(f"macro_accesses: {len(pins) - disagreements} of {len(pins)} counts agree with {args.activity} "
              f"within one edge")

    # Compute the expected power
    window = window_ns * 1e-9
    rows = []
    for name in macros:
        row = power[name]
        view = views[row["cell"]]
        clocks = sorted((pin for pin, data in view["pins"].items() if data["clock"]), reverse=True)
        energies = [view["pins"][pin]["energy_j"] for pin in clocks]
        edges = [counted[(name, pin)]["enabled"] for pin in clocks]
        before = sum(energy * cycles for energy in energies) / window * 1e3
        after = sum(energy * count for energy, count in zip(energies, edges)) / window * 1e3
        signal = row["internal"] * 1e3 - before + row["switching"] * 1e3
        expected = after + signal + view["leakage_w"] * 1e3
        smallest_open = min(energy * (cycles - count) for energy, count in zip(energies, edges)) / window * 1e3
        rows.append({"instance": name, "master": row["cell"], "clocks": clocks, "edges": edges, "before": before,
                     "after": after, "signal": signal, "expected": expected, "open": smallest_open,
                     "edge_mw": max(energies) / window * 1e3, "measured": row["total"] * 1e3})

    # Derive the tolerance
    largest_signal = max(abs(row["signal"]) for row in rows)
    rounding = max(row["edge_mw"] * len(row["clocks"]) for row in rows)
    tolerance = args.tolerance or math.ceil((2 * largest_signal + rounding) * 100) / 100
    smallest_open = min(rows, key=lambda row: row["open"])
    print(f"macro_accesses: tolerance {tolerance} mW: signal pins at most {largest_signal:.4f} mW, one edge "
          f"{rows[0]['edge_mw']:.5f} mW; one gate left open adds at least {smallest_open['open']:.3f} mW "
          f"({smallest_open['instance']})")
    if tolerance >= smallest_open["open"] / 2:
        print("macro_accesses: FAIL, the tolerance would not find a gate left open")
        return 1

    print()
    print(f"{'Instance':<36} {'master':<20} {'pins':<10} {'enabled edges':<14} {'before':>7} {'after':>7} "
          f"{'signal':>7} {'expected':>8} {'measured 1.5':>12}")
    for row in rows:
        print(f"{row['instance']:<36} {row['master']:<20} {','.join(row['clocks']):<10} "
              f"{','.join(map(str, row['edges'])):<14} {row['before']:>7.3f} {row['after']:>7.3f} "
              f"{row['signal']:>7.4f} {row['expected']:>8.4f} {row['measured']:>12.4f}")
    pins_before = sum(row["before"] for row in rows)
    pins_after = sum(row["after"] for row in rows)
    macros_after = sum(row["expected"] for row in rows)
    after_mw = before_mw - pins_before + pins_after
    clock_pins = sum(len(row["clocks"]) for row in rows)
    print()
    print(f"macro_accesses: {clock_pins} clock pins {pins_before:.3f} mW before, {pins_after:.3f} mW gated, "
          f"{pins_before - pins_after:.3f} mW saved")
    print(f"macro_accesses: macro instances {sum(row['measured'] for row in rows):.3f} mW before, "
          f"{macros_after:.3f} mW expected")
    print(f"macro_accesses: design {before_mw:.3f} mW before, {after_mw:.3f} mW expected with gated macro clocks")

    # Estimate the macro clock buffers
    buffer_note = ""
    if args.def_file:
        try:
            buffers = macro_clock_buffers(args.def_file, pins)
        except (OSError, ValueError) as error:
            print(f"macro_accesses: FAIL, {error}")
            return 1
        buffer_before = sum(power[buffer]["total"] * 1e3 for buffer in set(buffers.values()))
        buffer_after = sum(power[buffer]["total"] * 1e3 * counted[key]["enabled"] / cycles
                           for key, buffer in buffers.items())
        buffer_note = (f", about {buffer_before - buffer_after:.2f} mW less if the {len(set(buffers.values()))} "
                       f"macro clock buffers ({buffer_before:.2f} mW) follow their pins' edges")
        print(f"macro_accesses: macro clock buffers {buffer_before:.3f} mW before, about {buffer_after:.3f} mW "
              f"gated")

    # Write the table
    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/macro_accesses.py, do not edit: {command}\n")
        handle.write(f"# run {' '.join(plusargs)}, {cycles} clk cycles at {period_ns} ns ending at "
                     f"{summary['end_ns']:.3f} ns, power window {window_ns} ns\n")
        handle.write(f"# tolerance {tolerance} mW covers twice the largest signal-pin power of a macro before gating "
                     f"({largest_signal:.4f} mW) and one edge on each clock pin ({rounding:.4f} mW). One gate left "
                     f"open adds at least {smallest_open['open']:.3f} mW ({smallest_open['instance']}).\n")
        handle.write(f"# {clock_pins} clock pins {pins_before:.2f} mW before and {pins_after:.2f} mW gated, "
                     f"design {before_mw:.2f} mW before and {after_mw:.2f} mW expected{buffer_note}\n")
        handle.write("instance\tmaster\tclock_pins\tgated_edges\texpected_mw\ttolerance_mw\n")
        for row in rows:
            handle.write(f"{row['instance']}\t{row['master']}\t{','.join(row['clocks'])}\t"
                         f"{','.join(map(str, row['edges']))}\t{row['expected']:.4f}\t{tolerance}\n")
    print(f"macro_accesses: wrote {len(rows)} instances to {args.out}")
    if disagreements:
        print(f"macro_accesses: FAIL, {disagreements} counts disagree with the activity")
        return 1
    print("macro_accesses: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
