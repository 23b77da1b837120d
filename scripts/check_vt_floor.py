"""Vt recovery's setup floor per endpoint"""

import argparse
import sys

from def_reader import read_table


# Read the worst setup slack of each endpoint, output ports included, in ps, from a sign-off timing table
def setup_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}: unreadable slack line: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise ValueError(f"{path}: no setup slack lines")
    return slacks


def stage_slacks(path):
    slacks = {endpoint: float(slack) for endpoint, slack in read_table(path, ["endpoint", "slack_ps"])}
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Fail when an endpoint's setup slack after Vt recovery lies "
                                     "below the smaller of its slack before and the floor")
    parser.add_argument("before", help="sta.tsv of the sign-off timing check on the layout before the stage")
    parser.add_argument("after", help="sta.tsv of the same check on the layout after it")
    parser.add_argument("--floor", type=float, default=17.8, help="floor in ps (2%% of the clk period)")
    parser.add_argument("--stage", help="the stage's own setup slack per endpoint after recovery (endpoint and "
                        "slack in ps, tab-separated), to be compared with sign-off's")
    parser.add_argument("--guard", type=float, default=8.0, help="how far in ps the stage's slack may read above "
                        "sign-off's at an endpoint")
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

    # Compare the stage's own timing with sign-off's, endpoint by endpoint
    excess_failed = False
    if args.stage:
        try:
            stage = stage_slacks(args.stage)
        except (OSError, ValueError) as error:
            print(f"vt_floor: FAIL, {error}")
            return 1
        common = [pin for pin in stage if pin in after]
        if not common:
            print(f"vt_floor: FAIL, no endpoint of {args.stage} is in the sign-off table")
            return 1
        excess, pin = max((stage[pin] - after[pin], pin) for pin in common)
        print(f"vt_floor: {len(common)} of {len(stage)} endpoints of the stage's timing compared; the stage reads "
              f"at most {excess:+.2f} ps against sign-off, at {pin} ({stage[pin]:.2f} against {after[pin]:.2f} ps)")
        if excess > args.guard:
            print(f"vt_floor: the stage reads more than its guard of {args.guard} ps above sign-off")
            excess_failed = True
    if broken or unmatched or excess_failed:
        print(f"vt_floor: FAIL, {len(broken)} endpoints under their floor, {len(unmatched)} unmatched"
              + (", the guard exceeded" if excess_failed else ""))
        return 1
    print(f"vt_floor: PASS, every endpoint at or above the smaller of its slack before and {args.floor} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
