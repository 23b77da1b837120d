"""Leakage by cell group against sign-off and the Liberty state average"""

import argparse
import gzip
import re
import sys

GROUPS = ["registers", "clock_tree", "hold", "buffers", "logic", "spares"]
FLAVORS = ["R", "L", "SL"]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read each cell's leakage without a state condition on its primary supply, in W
# In the kit this figure is the mean over the cell's listed states.
def liberty_leakage(paths):
    leakage = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        scale = 1e-12
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if unit:
            scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)]
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = body[:body.index(")")].strip('"')
            for group in re.finditer(r"leakage_power\s*\(\)\s*\{(.*?)\}", body, re.S):
                fields = group.group(1)
                if "when" in fields or "related_pg_pin : VSS" in fields:
                    continue
                leakage[name] = float(re.search(r"value\s*:\s*([-\d.eE+]+)", fields).group(1)) * scale
    if not leakage:
        raise ValueError("no cell leakage in the Liberty files")
    return leakage


def read_step(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "flavor", "group", "leakage_w"]:
            raise ValueError(f"{path}: not a table of leakage_breakdown.tcl")
        for line in handle:
            name, cell, flavor, group, leakage = line.rstrip("\n").split("\t")
            rows[name] = (cell, flavor, group, float(leakage))
    return rows


def read_signoff(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise ValueError(f"{path}: not a sign-off instance table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], float(fields[4]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Sum leakage by cell group and flavor from the step's "
                                     "instance table, the sign-off power check's and the Liberty files")
    parser.add_argument("step", help="instance table written by leakage_breakdown.tcl (LEAKAGE_TABLE)")
    parser.add_argument("signoff", help="power/instances.tsv of the sign-off run on the same layout")
    parser.add_argument("liberty", nargs="+", help="the TT Liberty files of every flavor")
    args = parser.parse_args()

    step = read_step(args.step)
    signoff = read_signoff(args.signoff)
    library = liberty_leakage(args.liberty)
    print(f"leakage_compare: {len(step)} instances in {args.step}, {len(signoff)} in {args.signoff}")

    # Match the two layouts instance by instance
    only_step = sorted(set(step) - set(signoff))
    only_signoff = sorted(set(signoff) - set(step))
    other_cell = sorted(name for name in set(step) & set(signoff) if step[name][0] != signoff[name][0])
    failed = False
    for label, names in (("only in the step's layout", only_step), ("only in sign-off's", only_signoff),
                         ("of another cell in sign-off's", other_cell)):
        if names:
            print(f"leakage_compare: FAIL, {len(names)} instances {label}, such as {names[0]}")
            failed = True

    # Sum each group and flavor three ways
    sums = {}
    no_average = set()
    for name, (cell, flavor, group, leakage) in step.items():
        if group in ("fill", "macro"):
            continue
        average = library.get(cell)
        if average is None:
            no_average.add(cell)
            average = 0.0
        entry = sums.setdefault((group, flavor), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += leakage
        entry[2] += signoff.get(name, (cell, 0.0))[1]
        entry[3] += average
    if no_average:
        print(f"leakage_compare: FAIL, no Liberty leakage for {len(no_average)} cells, such as {sorted(no_average)[0]}")
        failed = True

    print("leakage_compare: uW at TT: the step (default activity), sign-off (workload activity), Liberty mean")
    print(f"leakage_compare: {'group':<10} {'flavor':<6} {'cells':>7} {'step':>9} {'sign-off':>9} {'mean':>9}")
    totals = {}
    for group in GROUPS + ["total"]:
        for flavor in FLAVORS + ["all"]:
            if group == "total":
                entry = totals.get(flavor, [0, 0.0, 0.0, 0.0])
            else:
                keys = FLAVORS if flavor == "all" else [flavor]
                parts = [sums.get((group, key), [0, 0.0, 0.0, 0.0]) for key in keys]
                entry = [sum(part[index] for part in parts) for index in range(4)]
                total = totals.setdefault(flavor, [0, 0.0, 0.0, 0.0])
                for index in range(4):
                    total[index] += entry[index]
            if entry[0] == 0:
                continue
            print(f"leakage_compare: {group:<10} {flavor:<6} {entry[0]:>7d} {entry[1] * 1e6:>9.3f} "
                  f"{entry[2] * 1e6:>9.3f} {entry[3] * 1e6:>9.3f}")

    if failed:
        print("leakage_compare: FAIL")
        return 1
    total = totals["all"]
    print(f"leakage_compare: PASS, {total[0]} cells, step {total[1] * 1e3:.4f} mW, sign-off {total[2] * 1e3:.4f} mW, "
          f"Liberty mean {total[3] * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
