"""Spare cells of a final layout against the spare stage's listing"""

import argparse
import math
import re
import sys

from def_reader import read_def, read_table

OUTPUTS = {"Y", "L", "H", "QN"}
CHAINED = {"SI", "QN"}
CLUSTER_REACH_UM = 5.0
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LISTING_HEADER = ["name", "master", "column", "cluster", "type", "x", "y"]


def read_listing(path):
    spares = {}
    for name, master, column, cluster, kind, x, y in read_table(path, LISTING_HEADER):
        spares[name] = {"master": master, "column": column, "cluster": int(cluster), "type": kind,
                        "x": float(x), "y": float(y)}
    return spares


def spare_pins(name, pins):
    return {pin: net for (instance, pin), net in pins.items() if instance == name}


# The faults of one spare that is not taken by a change
def check_spare(name, spare, components, pins, tie_net):
    if name not in components:
        return ["missing"]
    master, status, x, y = components[name]
    faults = []
    if master != spare["master"]:
        faults.append(f"master {master}, inserted as {spare['master']}")
    if status == "UNPLACED":
        faults.append("unplaced")
    elif math.hypot(x - spare["x"], y - spare["y"]) > CLUSTER_REACH_UM:
        faults.append(f"at ({x:.1f}, {y:.1f}), more than {CLUSTER_REACH_UM} um from its cluster")
    connected = spare_pins(name, pins)
    if spare["type"] == "tie":
        if connected.get("L") != tie_net:
            faults.append(f"output on {connected.get('L')}, not on {tie_net}")
    elif spare["type"] in ("flop", "apbflop"):
        if connected.get("D") != tie_net:
            faults.append(f"D on {connected.get('D')}, not tied")
        for pin in ("CLK", "SE", "SI", "QN"):
            if pin not in connected:
                faults.append(f"{pin} open")
    else:
        for pin, net in connected.items():
            if pin in OUTPUTS:
                faults.append(f"output {pin} on {net}")
            elif net != tie_net:
                faults.append(f"input {pin} on {net}, not tied")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Count the spares of a final DEF by type and column against the "
                                     "spare stage's listing, and fail on any that is missing, resized, swapped, "
                                     "moved or connected")
    parser.add_argument("listing", help="spares.tsv of the spare stage")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--used", default="", help="comma-separated spares that a change has taken, which may be "
                        "connected")
    args = parser.parse_args()

    try:
        spares = read_listing(args.listing)
        components, pins, _ = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_spares: FAIL, {error}")
        return 1
    used = {name for name in args.used.split(",") if name}
    unknown = used - spares.keys()
    if unknown:
        print(f"check_spares: FAIL, --used names spares that were never inserted: {', '.join(sorted(unknown))}")
        return 1

    extra = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    if not spares:
        if extra:
            print(f"check_spares: FAIL, no spares were inserted, but the layout holds {len(extra)}, such as {extra[0]}")
            return 1
        print(f"check_spares: PASS, no spares inserted and none in {args.def_file}")
        return 0

    # Check every spare against its listing, and count the taken ones apart from the intact
    failures = [f"{name}: not inserted by the spare stage" for name in extra]
    counts = {}
    for name, spare in sorted(spares.items()):
        key = (spare["column"], spare["type"])
        inserted, intact, taken = counts.get(key, (0, 0, 0))
        tie_net = f"spare_{spare['column']}_{spare['cluster']:02d}_tie"
        if name in used:
            faults = ["missing"] if name not in components else []
            taken += 0 if faults else 1
        else:
            faults = check_spare(name, spare, components, pins, tie_net)
            intact += 0 if faults else 1
        counts[key] = (inserted + 1, intact, taken)
        failures.extend(f"{name}: {fault}" for fault in faults)

    columns = sorted({column for column, _ in counts})
    kinds = sorted({kind for _, kind in counts})
    print("check_spares: intact of inserted, by type and column, with the taken ones in parentheses")
    print(f"  {'type':10}" + "".join(f"{column:>12}" for column in columns))
    for kind in kinds:
        cells = []
        for column in columns:
            count = counts.get((column, kind))
            if count is None:
                cells.append("-")
            else:
                cells.append(f"{count[1]}/{count[0]}" + (f" ({count[2]})" if count[2] else ""))
        print(f"  {kind:10}" + "".join(f"{cell:>12}" for cell in cells))
    total_inserted = sum(count[0] for count in counts.values())
    total_intact = sum(count[1] for count in counts.values())
    total_taken = sum(count[2] for count in counts.values())
    print(f"check_spares: {total_intact} of {total_inserted} spares intact, {total_taken} taken by a change")

    # Distance from every placed logic cell to its nearest cluster, whose place is its cells' mean
    clusters = {}
    for name, spare in spares.items():
        if name in components:
            _, _, x, y = components[name]
            clusters.setdefault((spare["column"], spare["cluster"]), []).append((x, y))
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in clusters.values()]
    worst = (0.0, 0.0, "")
    for name, (master, status, x, y) in components.items():
        if name in spares or status == "UNPLACED" or LEFT_OUT.match(master) or master.startswith("fake"):
            continue
        euclid = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        manhattan = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if euclid > worst[0]:
            worst = (euclid, manhattan, name)
    print(f"check_spares: {len(centres)} clusters; the farthest cell, {worst[2]}, lies {worst[0]:.1f} um from "
          f"its nearest cluster ({worst[1]:.1f} um along x and y)")

    if failures:
        for line in failures[:20]:
            print(f"check_spares:   {line}")
        print(f"check_spares: FAIL, {len(failures)} faults")
        return 1
    print(f"check_spares: PASS, {total_intact} spares intact and {total_taken} taken in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
