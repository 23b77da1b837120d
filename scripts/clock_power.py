"""Power of the clock tree's cells, from the sign-off power analysis"""

import argparse
import sys

from def_reader import read_def, read_table

DRIVER_PINS = {"Y", "GCLK"}


def read_instances(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
    if header[:1] != ["instance"] or "total_w" not in header:
        raise ValueError(f"{path}: unexpected header {header}")
    column = header.index("total_w")
    powers = {row[0]: float(row[column]) for row in read_table(path, header)}
    if not powers:
        raise ValueError(f"{path}: no instances")
    return powers


def main():
    parser = argparse.ArgumentParser(description="Sum the power of the cells that drive clock nets (tree buffers "
                                     "and clock gates)")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    args = parser.parse_args()

    try:
        _, pins, uses = read_def(args.def_file)
        powers = read_instances(args.instances)
    except (OSError, ValueError) as error:
        print(f"clock_power: FAIL, {error}")
        return 1

    # Find the cells that drive a clock net
    drivers = {instance for (instance, pin), net in pins.items() if pin in DRIVER_PINS and uses.get(net) == "CLOCK"}
    if not drivers:
        print(f"clock_power: FAIL, no cell drives a clock net in {args.def_file}")
        return 1
    unknown = sorted(name.replace("\\", "") for name in drivers if name.replace("\\", "") not in powers)
    if unknown:
        print(f"clock_power: FAIL, {len(unknown)} clock cells are not in {args.instances}, such as {unknown[0]}")
        return 1
    clock = sum(powers[name.replace("\\", "")] for name in drivers)
    total = sum(powers.values())
    print(f"clock_power: {len(drivers)} cells drive clock nets, {clock * 1e3:.3f} mW of {total * 1e3:.3f} mW "
          f"({100.0 * clock / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
