"""Power budget by group and unit"""

import argparse
import json
import os
import re
import sys
import tomllib

from clock_power import DRIVER_PINS
from def_reader import read_def, read_table

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
UNITS = ["u_front_end", "u_zoom", "u_envelope", "u_control", "u_record", "u_stream"]
REST = "the rest"

# Groups in the order of the table
GROUPS = ["macros", "fixed macro charges", "clock tree buffers", "macro clock buffers", "clock gates", "registers",
          "hold buffers", "repair buffers", "port buffers", "combinational logic", "spares", "fill and taps"]

SI_PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


# Read the power of every leaf instance, in W
def read_power_table(path):
    table = {}
    for fields in read_table(path, POWER_HEADER):
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise ValueError(f"{path}: unreadable line: {' '.join(fields)}") from None
        table[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                            "total": total}
    if not table:
        raise ValueError(f"{path}: no instances")
    return table


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures") or {}
    return figures


def read_charges(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return {master: float(value) for master, value in limits.get("power", {}).get("macro_mw", {}).items()}


def clock_period_ns(design_path, port="clk"):
    with open(design_path) as handle:
        clocks = json.load(handle).get("clocks") or []
    for clock in clocks:
        if clock.get("port") == port:
            return float(clock["period_ns"])
    raise ValueError(f"{design_path}: no clock on port {port}")


def is_macro(master):
    return not STANDARD_CELL.search(master)


def liberty_path(master, folder=None):
    folder = folder or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    path = os.path.join(folder, f"{master}.lib")
    if not os.path.isfile(path):
        raise ValueError(f"no Liberty view {path} (is FLOW_HOME set?)")
    return path


# Split Liberty text into tokens
def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)
    for match in pattern.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


# Parse Liberty groups and attributes
# The kit's macro views leave out the semicolon after some complex attributes, so none is required.
def read_liberty(path):
    tokens = list(liberty_tokens(path))
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2] if index + 2 < len(tokens) else ""
            stack[-1]["attributes"][token] = value.strip('"')
            index += 3
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected word {token}")
        close = tokens.index(")", index + 2)
        arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            group = {"kind": token, "name": ",".join(arguments), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1]["attributes"][token] = arguments
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def unit_scale(text, base):
    match = re.fullmatch(r"([0-9.]+)\s*([fpnum]?)" + base, text.strip(), re.I)
    if not match:
        raise ValueError(f"unreadable unit {text}")
    return float(match.group(1)) * SI_PREFIX[match.group(2).lower()]


def mean_values(group):
    values = [float(word) for text in group["attributes"].get("values", []) for word in text.split(",")]
    if not values:
        raise ValueError(f"{group['kind']} without values")
    return sum(values) / len(values)


# Read a macro's leakage and its pins' energy for one rise and one fall
def read_macro_view(master, folder=None):
    path = liberty_path(master, folder)
    library = read_liberty(path)["groups"][0]
    attributes = library["attributes"]
    capacitance = attributes.get("capacitive_load_unit", ["1", "pf"])
    energy_unit = float(capacitance[0]) * SI_PREFIX[capacitance[1][0].lower()] \
        * unit_scale(attributes.get("voltage_unit", "1V"), "v") ** 2
    leakage_unit = unit_scale(attributes.get("leakage_power_unit", "1nW"), "w")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == master]
    if not cells:
        raise ValueError(f"{path}: no cell {master}")
    cell = cells[0]
    pins = {}
    for pin in cell["groups"]:
        if pin["kind"] not in ("pin", "bus"):
            continue
        energy = 0.0
        for power in pin["groups"]:
            if power["kind"] != "internal_power":
                continue
            for edge in power["groups"]:
                if edge["kind"] in ("rise_power", "fall_power"):
                    energy += mean_values(edge) * energy_unit
        pins[pin["name"]] = {"clock": pin["attributes"].get("clock") == "true", "energy_j": energy}
    leakage = float(cell["attributes"].get("cell_leakage_power", "0")) * leakage_unit
    return {"path": path, "leakage_w": leakage, "pins": pins}


def group_of(name, cell, drivers):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("FILLER_", "TAP_", "PHY_EDGE")) or FILL.match(cell):
        return "fill and taps"
    if is_macro(cell):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if name in drivers:
        if name.startswith("clock_macro_buffer"):
            return "macro clock buffers"
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "load_slew", "remap")):
        return "repair buffers"
    if name.startswith(("input", "output", "scan_in_buffer")):
        return "port buffers"
    if REGISTER.match(cell):
        return "registers"
    return "combinational logic"


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first in UNITS else REST


def empty_row():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0, "total": 0.0}


def add(row, power):
    row["cells"] += 1
    for key in ("internal", "switching", "leakage", "total"):
        row[key] += power[key] * 1e3


def print_table(title, rows, order, total_mw):
    print()
    print(f"{title:<26} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'fixed':>8} {'total':>8} "
          f"{'share':>6}")
    for name in order:
        row = rows[name]
        print(f"{name:<26} {row['cells']:>7} {row['internal']:>9.3f} {row['switching']:>9.3f} "
              f"{row['leakage']:>9.3f} {row['fixed']:>8.3f} {row['total']:>8.3f} "
              f"{100.0 * row['total'] / total_mw:>5.1f}%")
    summed = {key: sum(rows[name][key] for name in order) for key in ("cells", "internal", "switching", "leakage",
                                                                        "fixed", "total")}
    print(f"{'sum':<26} {summed['cells']:>7} {summed['internal']:>9.3f} {summed['switching']:>9.3f} "
          f"{summed['leakage']:>9.3f} {summed['fixed']:>8.3f} {summed['total']:>8.3f}")
    return summed["total"]


def main():
    parser = argparse.ArgumentParser(description="Take a sign-off power result apart by group and by unit")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off power check")
    parser.add_argument("report", help="report.json of the same sign-off run")
    parser.add_argument("limits", help="limits file with the [power] macro_mw charges")
    parser.add_argument("--design", required=True, help="design file, for the clk period")
    parser.add_argument("--liberty", help="folder of the macro Liberty views (default "
                        "$FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--tolerance", type=float, default=0.01, help="mW by which the groups may differ from "
                        "the report's power_mw")
    args = parser.parse_args()

    # Read the result
    try:
        figures = read_figures(args.report)
        if "power_mw" not in figures:
            raise ValueError(f"{args.report}: no power_mw figure")
        report_mw = float(figures["power_mw"])
        charges = read_charges(args.limits)
        period_ns = clock_period_ns(args.design)
        power = read_power_table(args.instances)
        print(f"power_budget: {len(power)} instances in {args.instances}, report power_mw {report_mw:.3f} mW")
        components, pins, uses = read_def(args.def_file)
        print(f"power_budget: {len(components)} components in {args.def_file}")
    except (OSError, ValueError, KeyError) as error:
        print(f"power_budget: FAIL, {error}")
        return 1
    names = {name.replace("\\", ""): name for name in components}
    missing = sorted(name for name in power if name not in names)
    if missing:
        print(f"power_budget: FAIL, {len(missing)} instances of {args.instances} are not in the DEF, "
              f"such as {missing[0]}")
        return 1
    drivers = {instance.replace("\\", "") for (instance, pin), net in pins.items()
               if pin in DRIVER_PINS and uses.get(net) == "CLOCK"}

    # Sort instances by group and unit
    groups = {name: empty_row() for name in GROUPS}
    units = {name: empty_row() for name in UNITS + [REST]}
    macros = []
    for name, row in power.items():
        group = group_of(name, row["cell"], drivers)
        add(groups[group], row)
        add(units[unit_of(name)], row)
        if group == "macros":
            macros.append(name)

    # Add the fixed macro charges
    fixed = groups["fixed macro charges"]
    for name in macros:
        charge = charges.get(power[name]["cell"], 0.0)
        fixed["cells"] += 1 if charge else 0
        fixed["fixed"] += charge
        fixed["total"] += charge
        units[unit_of(name)]["fixed"] += charge
        units[unit_of(name)]["total"] += charge
    uncharged = sorted({power[name]["cell"] for name in macros} - set(charges))
    if uncharged:
        print(f"power_budget: no fixed charge for {', '.join(uncharged)}")
    unused = sorted(set(charges) - {power[name]["cell"] for name in macros})
    if unused:
        print(f"power_budget: FAIL, charged masters {', '.join(unused)} are not in the layout")
        return 1

    # Compare macros with their Liberty
    try:
        views = {power[name]["cell"]: read_macro_view(power[name]["cell"], args.liberty) for name in macros}
    except (OSError, ValueError) as error:
        print(f"power_budget: FAIL, {error}")
        return 1
    print()
    print(f"{f'Macro, clk at {1.0 / period_ns:.3f} GHz':<40} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total':>8} {'clock pins':>11} {'Liberty':>8} {'other pins':>10}")
    for name in sorted(macros):
        row = power[name]
        view = views[row["cell"]]
        clocks = [pin for pin, data in view["pins"].items() if data["clock"]]
        liberty_mw = sum(view["pins"][pin]["energy_j"] for pin in clocks) / (period_ns * 1e-9) * 1e3
        other_mw = (row["internal"] + row["switching"]) * 1e3 - liberty_mw
        print(f"{name:<40} {row['internal'] * 1e3:>9.3f} {row['switching'] * 1e3:>9.3f} "
              f"{row['leakage'] * 1e3:>9.3f} {row['total'] * 1e3:>8.3f} {'+'.join(clocks):>11} "
              f"{liberty_mw:>8.3f} {other_mw:>10.3f}")
    for master, view in sorted(views.items()):
        clocks = [pin for pin, data in view["pins"].items() if data["clock"]]
        per_pin = [view["pins"][pin]["energy_j"] / (period_ns * 1e-9) * 1e3 for pin in clocks]
        print(f"power_budget: {master}: clock pins {', '.join(clocks)} at "
              f"{', '.join(f'{value:.3f}' for value in per_pin)} mW each "
              f"({view['pins'][clocks[0]]['energy_j'] * 1e12 / 2:.3f} pJ an edge), "
              f"leakage {view['leakage_w'] * 1e3:.4f} mW, from {view['path']}")

    # Print and reconcile both tables
    group_total = print_table("Group", groups, GROUPS, report_mw)
    unit_total = print_table("Unit", units, UNITS + [REST], report_mw)
    print()
    failed = False
    for label, total in (("groups", group_total), ("units", unit_total)):
        difference = total - report_mw
        verdict = "within" if abs(difference) <= args.tolerance else "outside"
        print(f"power_budget: the {label} sum to {total:.3f} mW, {difference:+.4f} mW from power_mw, {verdict} "
              f"{args.tolerance} mW")
        failed = failed or verdict == "outside"
    if failed:
        print("power_budget: FAIL, the budget does not reconcile with the report")
        return 1
    print(f"power_budget: PASS, {len(power)} instances and {len(macros)} fixed charges make up {report_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
