"""Vt recovery's setup floor per endpoint"""

import argparse
import sys


# Read the worst setup slack of each endpoint, in ps, from a sign-off timing table
def setup_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}: unreadable slack line: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise ValueError(f"{path}: no setup slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Fail when an endpoint's setup slack after Vt recovery lies "
                                     "below the smaller of its slack before and the floor")
    parser.add_argument("before", help="sta.tsv of the sign-off timing check on the layout before the stage")
    parser.add_argument("after", help="sta.tsv of the same check on the layout after it")
    parser.add_argument("--floor", type=float, default=17.8, help="floor in ps (2%% of the clk period)")
    args = parser.parse_args()

    try:
        before = setup_slacks(args.before)
        after = setup_slacks(args.after)
    except (OSError, ValueError) as error:
        print(f"vt_floor: FAIL, {error}")
        return 1
    print(f"vt_floor: {len(before)} endpoints before, {len(after)} after, floor {args.floor} ps")

    # Compare every endpoint present in both
    unmatched = sorted(set(before) ^ set(after))
    for pin in unmatched[:5]:
        print(f"vt_floor: {pin} is timed in only one of the tables")
    margins = sorted((after[pin] - min(before[pin], args.floor), pin) for pin in after if pin in before)
    for margin, pin in margins[:5]:
        print(f"vt_floor: {pin} from {before[pin]:.2f} to {after[pin]:.2f} ps, {margin:+.2f} ps to its floor")
    broken = [pin for margin, pin in margins if margin < 0]
    if broken or unmatched:
        print(f"vt_floor: FAIL, {len(broken)} endpoints under their floor, {len(unmatched)} unmatched")
        return 1
    print(f"vt_floor: PASS, every endpoint at or above the smaller of its slack before and {args.floor} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
