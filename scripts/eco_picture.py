"""Drawing of an ECO's region: the spares that it takes and the nets that it reroutes"""

import argparse
import sys

from def_reader import read_def, read_units
from drc_windows import read_die
from eco_windows import read_nets, routing, wire_boxes

MARGIN_UM = 4.0
# Room east of the region for the clusters' labels
LABEL_ROOM_UM = 24.0
# Spare cells are about 1 um wide, so each is marked by a ring of this radius in um
RING_UM = 0.9
# Clock nets are drawn apart from the patch's logic nets
CLOCK_PREFIX = "clknet_"


def taken_spares(patch):
    names = []
    with open(patch) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if words[:1] == ["spare"]:
                if len(words) != 3:
                    raise ValueError(f"{patch}:{number}: unreadable spare line")
                names.append(words[1])
    if not names:
        raise ValueError(f"{patch} takes no spare")
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the area and the overlay of a picture of an ECO's region")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("patch", help="the ECO's metal.txt, for the taken spares")
    parser.add_argument("--resolution", type=float, default=0.05, help="um per pixel")
    parser.add_argument("--area", required=True, help="file for the region in um: x1 y1 x2 y2")
    parser.add_argument("--overlay", required=True, help="MVG drawing in the picture's pixels")
    args = parser.parse_args()

    # Read the changed nets' wiring and the taken spares' places
    try:
        units = read_units(args.eco_def)
        base = read_nets(args.base_def)
        eco = read_nets(args.eco_def)
        changed = sorted(name for name in eco if base.get(name) != eco[name])
        if not changed:
            raise ValueError(f"no net's wiring differs between {args.base_def} and {args.eco_def}")
        wiring = {name: wire_boxes(routing(eco[name]), units, name) for name in changed}
        components, _, _ = read_def(args.eco_def)
        spares = taken_spares(args.patch)
        missing = [name for name in spares if name not in components]
        if missing:
            raise ValueError(f"taken spares not in {args.eco_def}: {', '.join(missing)}")
    except (OSError, ValueError) as error:
        print(f"eco_picture: FAIL, {error}")
        return 1

    # Frame every changed wire and taken spare, within the die
    die = read_die(args.eco_def)
    die_x2 = die.x1 + die.columns * die.width
    die_y2 = die.y1 + die.rows * die.height
    xs = [x for boxes in wiring.values() for box in boxes for x in (box[0], box[2])]
    ys = [y for boxes in wiring.values() for box in boxes for y in (box[1], box[3])]
    xs += [components[name][2] for name in spares]
    ys += [components[name][3] for name in spares]
    x1, y1 = max(min(xs) - MARGIN_UM, die.x1), max(min(ys) - MARGIN_UM, die.y1)
    x2, y2 = min(max(xs) + LABEL_ROOM_UM, die_x2), min(max(ys) + MARGIN_UM, die_y2)
    with open(args.area, "w") as handle:
        handle.write(f"{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n")

    def pixel(x, y):
        return round((x - x1) / args.resolution), round((y2 - y) / args.resolution)

    # Draw clock wiring in cyan, the patch's other nets in magenta and the spares as yellow rings
    with open(args.overlay, "w") as draw:
        draw.write(f"viewbox 0 0 {round((x2 - x1) / args.resolution)} {round((y2 - y1) / args.resolution)}\n")
        for clock in (True, False):
            draw.write("fill rgba(0,230,255,0.8)\n" if clock else "fill rgba(255,0,255,0.85)\n")
            draw.write("stroke none\n")
            for name in changed:
                if name.startswith(CLOCK_PREFIX) != clock:
                    continue
                for box in wiring[name]:
                    left, top = pixel(box[0] - 0.04, box[3] + 0.04)
                    right, bottom = pixel(box[2] + 0.04, box[1] - 0.04)
                    draw.write(f"rectangle {left},{top} {right},{bottom}\n")
        draw.write("fill none\nstroke rgb(255,230,0)\nstroke-width 4\n")
        radius = round(RING_UM / args.resolution)
        clusters = {}
        for name in spares:
            x, y = pixel(components[name][2] + 0.5, components[name][3] + 0.135)
            draw.write(f"circle {x},{y} {x + radius},{y}\n")
            clusters.setdefault(name.rsplit("_", 2)[0], []).append((x, y))

        # Name each cluster and its count beside its spares
        # A label that would run off the picture's east edge goes west of its spares
        draw.write("fill rgb(255,230,0)\nstroke none\nfont-family 'DejaVu Sans'\nfont-size 40\n")
        width = round((x2 - x1) / args.resolution)
        for cluster, points in sorted(clusters.items()):
            label = f"{cluster}: {len(points)} taken"
            x = max(point[0] for point in points) + radius + 12
            if x + 22 * len(label) > width:
                x = min(point[0] for point in points) - radius - 12 - 22 * len(label)
            y = min(point[1] for point in points) - radius - 6
            draw.write(f"text {x},{y} '{label}'\n")

    clocks = sum(name.startswith(CLOCK_PREFIX) for name in changed)
    print(f"eco_picture: {len(changed)} changed nets ({clocks} clock), {len(spares)} taken spares, "
          f"region {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f} um")
    print(f"eco_picture: wrote {args.area} and {args.overlay}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
