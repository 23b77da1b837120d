#!/usr/bin/env python3
"""Setup slack of the flow against sign-off's, endpoint by endpoint"""

import argparse
import sys

from check_vt_floor import setup_slacks, stage_slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's setup slack at SS with sign-off's at every "
                                     "endpoint that both list, and fail where they differ by more than a limit")
    parser.add_argument("signoff", help="sta.tsv of the sign-off timing check, func mode at SS")
    parser.add_argument("flow", help="the flow's slack per endpoint (endpoint and slack in ps, tab-separated)")
    parser.add_argument("--limit", type=float, default=3.0, help="largest difference allowed, in ps")
    parser.add_argument("--ceiling", type=float, default=60.0,
                        help="compare endpoints under this slack in ps in either table")
    parser.add_argument("--list", type=int, default=10, help="endpoints to print at each end")
    args = parser.parse_args()

    try:
        signoff = setup_slacks(args.signoff)
        flow = stage_slacks(args.flow)
    except (OSError, ValueError) as error:
        print(f"agreement: FAIL, {error}")
        return 1

    # Endpoints near the limit in either table, which the flow must time as sign-off does
    near = sorted(pin for pin in set(signoff) | set(flow)
                  if signoff.get(pin, float("inf")) < args.ceiling or flow.get(pin, float("inf")) < args.ceiling)
    missing = [pin for pin in near if pin not in signoff or pin not in flow]
    common = [pin for pin in near if pin in signoff and pin in flow]
    if not common:
        print(f"agreement: FAIL, no endpoint under {args.ceiling} ps is in both tables")
        return 1
    differences = sorted((flow[pin] - signoff[pin], pin) for pin in common)
    print(f"agreement: {len(common)} endpoints under {args.ceiling} ps compared, {len(missing)} in one table only")
    for pin in missing[:5]:
        side = "sign-off" if pin in signoff else "the flow"
        print(f"agreement:   only {side} times {pin} under the ceiling")

    # Spread of the differences
    values = [difference for difference, pin in differences]
    mean = sum(values) / len(values)
    bands = [(0.5, 0), (1.0, 0), (3.0, 0), (float("inf"), 0)]
    counts = [sum(1 for value in values if abs(value) <= bound) for bound, _ in bands]
    print(f"agreement: flow minus sign-off from {values[0]:+.2f} to {values[-1]:+.2f} ps, mean {mean:+.2f} ps")
    print(f"agreement: within 0.5 ps {counts[0]}, within 1 ps {counts[1]}, within 3 ps {counts[2]}, "
          f"over 3 ps {len(values) - counts[2]}")
    for difference, pin in differences[:args.list]:
        print(f"agreement:   {difference:+7.2f} ps  {pin}  (flow {flow[pin]:.2f}, sign-off {signoff[pin]:.2f})")
    print("agreement:   ...")
    for difference, pin in differences[-args.list:]:
        print(f"agreement:   {difference:+7.2f} ps  {pin}  (flow {flow[pin]:.2f}, sign-off {signoff[pin]:.2f})")

    over = [pin for difference, pin in differences if abs(difference) > args.limit]
    if over or missing:
        print(f"agreement: FAIL, {len(over)} endpoints differ by more than {args.limit} ps, {len(missing)} unmatched")
        return 1
    print(f"agreement: PASS, every endpoint within {args.limit} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
