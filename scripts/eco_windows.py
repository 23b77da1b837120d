"""DRC windows that an ECO's rerouted nets cross"""

import argparse
import sys

from def_reader import read_units, section_statements
from drc_windows import parse_window, read_die

# Half the widest signal wire below M8, so that a wire along a window's edge counts in both windows
WIRE_MARGIN_UM = 0.05
PATH_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")


# Each net's statement in the NETS section of a DEF, as a list of words
def read_nets(path):
    nets = {}
    for statement in section_statements(path, "NETS"):
        if statement[1] in nets:
            raise ValueError(f"{path}: net {statement[1]} is listed twice")
        nets[statement[1]] = statement
    return nets


# Boxes in um of the wiring of one net: each segment between two points, each via, and each patch
# A path starts at ROUTED or NEW, and every point in it continues the wire from the one before.
def wire_boxes(words, units, name):
    boxes = []
    index = 0
    previous = None
    while index < len(words):
        word = words[index]
        if word in PATH_STARTS:
            previous = None
            index += 1
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                raise ValueError(f"net {name}: unreadable point {' '.join(words[index:end + 1])}")
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
            start = previous or (x, y)
            boxes.append((min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
            previous = (x, y)
            index = end + 1
        elif word == "RECT":
            if previous is None or words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                raise ValueError(f"net {name}: unreadable patch {' '.join(words[index:index + 7])}")
            dx1, dy1, dx2, dy2 = (float(value) / units for value in words[index + 2:index + 6])
            boxes.append((previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            index += 7
        else:
            index += 1
    return boxes


# The words from the first routing keyword on
def routing(words):
    for index, word in enumerate(words):
        if word in PATH_STARTS and word != "NEW" and index > 0 and words[index - 1] == "+":
            return words[index:]
    return []


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between a base DEF and an "
                                     "ECO's DEF, and the DRC windows that their new wiring crosses")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--out", required=True, help="TSV of the windows: name, box in um, nets")
    args = parser.parse_args()

    try:
        grid = read_die(args.eco_def)
        base_grid = read_die(args.base_def)
        if (grid.columns, grid.rows, grid.width, grid.height) != \
                (base_grid.columns, base_grid.rows, base_grid.width, base_grid.height):
            raise ValueError("the two DEFs have different dies")
        units = read_units(args.eco_def)
        print(f"eco_windows: reading {args.base_def}")
        base = read_nets(args.base_def)
        print(f"eco_windows: reading {args.eco_def}")
        eco = read_nets(args.eco_def)
        changed = sorted(name for name in eco if base.get(name) != eco[name])
        removed = sorted(name for name in base if name not in eco)
        windows = {}
        for name in changed:
            boxes = wire_boxes(routing(eco[name]), units, name)
            if not boxes:
                raise ValueError(f"net {name} differs but has no wiring in {args.eco_def}")
            for box in boxes:
                for window in grid.touched(*box, margin=WIRE_MARGIN_UM):
                    windows.setdefault(window, set()).add(name)
    except (OSError, ValueError) as error:
        print(f"eco_windows: FAIL, {error}")
        return 1
    if not changed:
        print(f"eco_windows: FAIL, no net's wiring differs, so {args.eco_def} is no change of {args.base_def}")
        return 1

    new = [name for name in changed if name not in base]
    rerouted = [name for name in changed if name in base and routing(base[name]) != routing(eco[name])]
    print(f"eco_windows: {len(changed)} nets differ: {len(rerouted)} rerouted, {len(new)} new, "
          f"{len(changed) - len(rerouted) - len(new)} in their pins alone; {len(removed)} removed")
    for name in changed:
        print(f"eco_windows:   {name}")
    with open(args.out, "w") as handle:
        handle.write("window\tx1\ty1\tx2\ty2\tnets\n")
        for window in sorted(windows, key=parse_window):
            x1, y1, x2, y2 = grid.box(window)
            handle.write(f"{window}\t{x1:.3f}\t{y1:.3f}\t{x2:.3f}\t{y2:.3f}\t{','.join(sorted(windows[window]))}\n")
    print(f"eco_windows: {len(windows)} windows of {grid.columns * grid.rows} crossed: "
          f"{' '.join(sorted(windows, key=parse_window))}")
    print(f"eco_windows: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
