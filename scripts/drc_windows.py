"""Windows that sampled DRC runs covered"""

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb

CLIPPED_UM = 20.0
WINDOW_UM = 10.0
SAME_COUNT = 0.8
# ASAP7's GDS layers of M2 to M9 and of the vias V2 to V8
ROUTING_LAYERS = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
UNDRAWN = 2


# A clip keeps whole shapes across its edges, so its window is found from the layers that it cut. The box
# around their shapes is what the deck read: over a macro, which has no shapes, it stops at the macro's edge.
def window_box(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    union = kdb.DBox()
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < CLIPPED_UM and box.height() < CLIPPED_UM:
            union += box
    if union.empty():
        raise ValueError(f"{path}: no clipped layer")
    return tuple(round(value, 1) for value in (union.left, union.bottom, union.right, union.top))


# The deck's windows split the die evenly into as many columns and rows as 10 um squares need to cover it,
# which gives the 405 windows of variant a's die and the 238 of variant b's that its notes count
class Grid:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1 = x1, y1
        self.columns = math.ceil((x2 - x1) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y2 - y1) / WINDOW_UM - 1e-9)
        self.width = (x2 - x1) / self.columns
        self.height = (y2 - y1) / self.rows

    def box(self, name):
        column, row = parse_window(name)
        if not (0 <= column < self.columns and 0 <= row < self.rows):
            raise ValueError(f"window {name} lies outside the {self.columns} by {self.rows} grid")
        return (self.x1 + column * self.width, self.y1 + row * self.height,
                self.x1 + (column + 1) * self.width, self.y1 + (row + 1) * self.height)

    # Windows that a box in um touches, with a margin
    def touched(self, x1, y1, x2, y2, margin=0.0):
        first_column = max(0, math.floor((x1 - margin - self.x1) / self.width))
        last_column = min(self.columns - 1, math.floor((x2 + margin - self.x1) / self.width))
        first_row = max(0, math.floor((y1 - margin - self.y1) / self.height))
        last_row = min(self.rows - 1, math.floor((y2 + margin - self.y1) / self.height))
        return {window_name(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}

    def at(self, x, y):
        return window_name(math.floor((x - self.x1) / self.width), math.floor((y - self.y1) / self.height))


# The grid window that a clip was cut from
# The clip holds every shape within a short reach of its window, and the whole of each cell that it touches,
# so its own window holds more routing shapes than any neighbour, by a factor of two or more where the window
# is not mostly macro. The cells' own layers, M1 and V1 are left out of the count, because a row of cells along
# an edge comes whole and splits them evenly. Where the two largest counts are close, the window that holds
# the centre of the box around the clipped layers decides between them, and a clip whose centre lies in
# neither is not decided.
def clip_window(path, grid):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            name = grid.at((box.left + box.right) / 2, (box.bottom + box.top) / 2)
            counts[name] = counts.get(name, 0) + 1
            shapes.next()
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if not ranked:
        raise ValueError(f"{path}: no routing shapes")
    name = ranked[0][0]
    if len(ranked) > 1 and ranked[1][1] > SAME_COUNT * ranked[0][1]:
        x1, y1, x2, y2 = window_box(path)
        centre = grid.at((x1 + x2) / 2, (y1 + y2) / 2)
        if centre not in (ranked[0][0], ranked[1][0]):
            raise ValueError(f"{path}: cut from {ranked[0][0]} ({ranked[0][1]} routing shapes) or {ranked[1][0]} "
                             f"({ranked[1][1]}), and its clipped layers centre on {centre}, not decided")
        name = centre
    grid.box(name)
    return name


# The clips of a run as (file, box, grid window), listed beside them in clips.tsv. A new run empties the
# folder, and once a run is judged its clips can be removed, so the listing then stands in for them.
LISTING = "clips.tsv"
LISTING_HEADER = ["clip", "x1", "y1", "x2", "y2", "window"]


def grid_key(grid):
    if grid is None:
        return "grid\tnone"
    return (f"grid\t{grid.columns}\t{grid.rows}\t{grid.width:.6f}\t{grid.height:.6f}"
            f"\tlayers\t{sorted(ROUTING_LAYERS)}")


def read_listing(path):
    with open(path) as handle:
        key = handle.readline().rstrip("\n")
        header = handle.readline().rstrip("\n").split("\t")
        if header != LISTING_HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        clips = []
        for number, line in enumerate(handle, start=3):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(LISTING_HEADER):
                    raise ValueError
                clips.append((fields[0], tuple(float(value) for value in fields[1:5]), fields[5]))
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}") from None
    if not clips:
        raise ValueError(f"{path} lists no clip")
    return key, clips


def run_clips(folder, grid):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    listing = os.path.join(folder, LISTING)
    key = grid_key(grid)
    if not paths:
        if not os.path.exists(listing):
            raise ValueError(f"no window clips and no {LISTING} in {folder}")
        listed_key, clips = read_listing(listing)
        if grid is not None and listed_key != key:
            raise ValueError(f"{listing} was written for another grid, and the clips that it lists are removed")
        return clips

    # Reuse the listing while it is newer than every clip and names the same clips on the same grid
    if os.path.exists(listing) and all(os.path.getmtime(listing) >= os.path.getmtime(path) for path in paths):
        listed_key, clips = read_listing(listing)
        if listed_key == key and [clip[0] for clip in clips] == [os.path.basename(path) for path in paths]:
            return clips
    clips = [(os.path.basename(path), window_box(path), clip_window(path, grid) if grid else "-") for path in paths]
    with open(listing, "w") as handle:
        handle.write(key + "\n")
        handle.write("\t".join(LISTING_HEADER) + "\n")
        for name, box, window in clips:
            handle.write("\t".join([name, *(str(value) for value in box), window]) + "\n")
    return clips


def window_name(column, row):
    return f"c{column}r{row}"


def parse_window(name):
    if not name.startswith("c") or "r" not in name:
        raise ValueError(f"unreadable window name {name}")
    column, row = name[1:].split("r", 1)
    return int(column), int(row)


# A run by the folder that sign-off wrote, whose drc folder holds the clips
def run_name(folder):
    path = os.path.normpath(folder)
    if os.path.basename(path) == "drc":
        path = os.path.dirname(path)
    return os.path.basename(path)


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA ahead of UNITS")
                values = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                if len(values) != 4:
                    raise ValueError(f"{path}: the die is not a rectangle: {line.strip()}")
                return Grid(*values)
    raise ValueError(f"{path}: no DIEAREA")


def read_windows(path):
    windows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["window"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            parse_window(fields[0])
            windows.append(fields[0])
    if not windows:
        raise ValueError(f"{path} lists no window")
    return windows


def main():
    parser = argparse.ArgumentParser(description="Print the windows of each sign-off drc folder, the distinct "
                                     "windows of all, and which runs touched each --box NAME:X1,Y1,X2,Y2 (um). "
                                     "With --grid, name each drawn window on the deck's grid; with --windows "
                                     f"as well, exit {UNDRAWN} while a listed window is undrawn.")
    parser.add_argument("--box", action="append", default=[])
    parser.add_argument("--grid", help="DEF whose die sets the grid of windows")
    parser.add_argument("--windows", help="windows that must be drawn, as eco_windows.py lists them")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    if args.windows and not args.grid:
        parser.error("--windows needs --grid")

    try:
        grid = read_die(args.grid) if args.grid else None
        required = read_windows(args.windows) if args.windows else []
        for name in required:
            grid.box(name)
    except (OSError, ValueError) as error:
        print(f"drc_windows: FAIL, {error}")
        return 1
    if grid:
        print(f"drc_windows: grid of {grid.columns} by {grid.rows} windows, {grid.width:.3f} by {grid.height:.3f} um")

    boxes = []
    for text in args.box:
        name, coordinates = text.split(":")
        boxes.append((name, [float(value) for value in coordinates.split(",")]))

    every = {}
    touched = {name: [] for name, _ in boxes}
    drawn = {name: [] for name in required}
    for folder in args.folders:
        try:
            clips = run_clips(folder, grid)
        except (OSError, ValueError) as error:
            print(f"drc_windows: FAIL, {error}")
            return 1
        windows = [box for _, box, _ in clips]
        print(f"drc_windows: {folder}: {len(windows)} windows")
        for window in windows:
            every[tuple(round(value) for value in window)] = window
        for name, (x1, y1, x2, y2) in boxes:
            hits = [w for w in windows if w[0] <= x2 and w[2] >= x1 and w[1] <= y2 and w[3] >= y1]
            touched[name].append(len(hits))
            print(f"drc_windows:   {name}: {len(hits)} windows" + "".join(f" {w}" for w in hits))
        if grid:
            named = [window for _, _, window in clips]
            repeated = sorted({name for name in named if named.count(name) > 1})
            if repeated:
                print(f"drc_windows: FAIL, {folder}: several clips fall on {', '.join(repeated)}")
                return 1
            for name in drawn:
                if name in named:
                    drawn[name].append(folder)
    print(f"drc_windows: {len(every)} distinct windows in {len(args.folders)} runs")
    for name, counts in touched.items():
        print(f"drc_windows: {name} touched in {sum(1 for count in counts if count)} of {len(counts)} runs")

    if not required:
        return 0
    for name, folders in drawn.items():
        x1, y1, x2, y2 = grid.box(name)
        where = ", ".join(run_name(folder) for folder in folders) or "no run"
        print(f"drc_windows:   {name} ({x1:.1f}, {y1:.1f}) to ({x2:.1f}, {y2:.1f}) um: drawn in {where}")
    undrawn = [name for name, folders in drawn.items() if not folders]
    if undrawn:
        print(f"drc_windows: {len(undrawn)} of {len(drawn)} windows undrawn: {' '.join(undrawn)}")
        return UNDRAWN
    print(f"drc_windows: PASS, each of the {len(drawn)} windows drawn in {len(args.folders)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
