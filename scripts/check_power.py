"""Workload and macro power check"""

import argparse
import re
import sys

from power_budget import is_macro, read_figures, read_power_table

EXPECTED_HEADER = ["instance", "master", "clock_pins", "gated_edges", "expected_mw", "tolerance_mw"]
WINDOW_LINE = re.compile(r"power window ([0-9.]+) ns")


# Read the expected table and its window
def read_expected(path):
    rows = {}
    window_ns = None
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = WINDOW_LINE.search(line)
                window_ns = float(match.group(1)) if match else window_ns
                continue
            fields = line.split("\t")
            if header is None:
                if fields != EXPECTED_HEADER:
                    raise ValueError(f"{path}: header {fields}, expected {EXPECTED_HEADER}")
                header = fields
                continue
            try:
                if len(fields) != len(EXPECTED_HEADER):
                    raise ValueError
                rows[fields[0]] = {"master": fields[1], "expected": float(fields[4]), "tolerance": float(fields[5])}
            except ValueError:
                raise ValueError(f"{path}: unreadable line: {line}") from None
    if not rows:
        raise ValueError(f"{path}: no instances")
    if window_ns is None:
        raise ValueError(f"{path}: no power window line")
    return rows, window_ns


def main():
    parser = argparse.ArgumentParser(description="Hold the workload power to its limit and each macro instance to "
                                     "the power that its accesses give")
    parser.add_argument("--report", default="build/signoff/pingtung_ddc-c/report.json")
    parser.add_argument("--instances", default="build/signoff/pingtung_ddc-c/power/instances.tsv")
    parser.add_argument("--expected", default="signoff/pingtung_ddc-c.power.tsv")
    parser.add_argument("--max-mw", type=float, default=72.0, help="limit on the report's power_mw")
    args = parser.parse_args()

    # Read the inputs
    try:
        figures = read_figures(args.report)
        absent = [name for name in ("power_mw", "workload_ns") if name not in figures]
        if absent:
            raise ValueError(f"{args.report}: no {' or '.join(absent)} figure")
        power_mw = float(figures["power_mw"])
        workload_ns = float(figures["workload_ns"])
        power = read_power_table(args.instances)
        expected, window_ns = read_expected(args.expected)
    except (OSError, ValueError) as error:
        print(f"power: FAIL, {error}")
        return 1
    print(f"power: {args.report}: power_mw {power_mw:.3f}, workload {workload_ns} ns")

    # Check the workload window
    if abs(workload_ns - window_ns) > 1e-3 * window_ns:
        print(f"power: FAIL, the workload ran {workload_ns} ns but {args.expected} was made for {window_ns} ns, "
              f"so its counts must be taken again")
        return 1

    # Match macro instances to the table
    masters = {row["master"] for row in expected.values()}
    problems = []
    for name, row in sorted(expected.items()):
        if name not in power:
            problems.append(f"{name} is not in {args.instances}")
        elif power[name]["cell"] != row["master"]:
            problems.append(f"{name} is a {power[name]['cell']}, not a {row['master']}")
    for name, row in sorted(power.items()):
        if (row["cell"] in masters or is_macro(row["cell"])) and name not in expected:
            problems.append(f"{name} ({row['cell']}) is not in {args.expected}")
    for problem in problems:
        print(f"power: {problem}")
    if problems:
        print(f"power: FAIL, {len(problems)} macro instances do not match {args.expected}")
        return 1

    # Compare each macro instance, then the total
    outside = 0
    for name, row in sorted(expected.items()):
        measured = power[name]["total"] * 1e3
        difference = measured - row["expected"]
        passed = abs(difference) <= row["tolerance"]
        outside += 0 if passed else 1
        print(f"power: {name:<36} measured {measured:8.4f} mW, expected {row['expected']:8.4f} mW, "
              f"difference {difference:+8.4f} mW, tolerance {row['tolerance']} mW: {'pass' if passed else 'FAIL'}")
    total_passed = power_mw <= args.max_mw
    print(f"power: total {power_mw:.3f} mW against at most {args.max_mw} mW: {'pass' if total_passed else 'FAIL'}")
    summary = f"{power_mw:.2f} mW (at most {args.max_mw}), {len(expected) - outside} of {len(expected)} macro " \
              f"instances within their expected power"
    if outside or not total_passed:
        print(f"power: FAIL, {summary}")
        return 1
    print(f"power: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
