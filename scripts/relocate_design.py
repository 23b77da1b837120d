#!/usr/bin/env python3
# Design file of a source copy

import argparse
import json
import sys


def relocate(path, prefix, folders):
    if path.split("/")[0] in folders:
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Point a design file's sources into a copy of them")
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--folders", required=True, help="copied folders, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folders = set(args.folders.split(","))

    # Move every listed source that lies in a copied folder
    # The constraints stay where the sign-off configuration's modes name them.
    design = json.load(open(args.design))
    moved = 0
    for key in ("files", "inc"):
        design[key] = [relocate(path, args.prefix, folders) for path in design.get(key) or []]
        moved += sum(path.startswith(args.prefix + "/") for path in design[key])
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [relocate(path, args.prefix, folders) for path in bench[key]]
            moved += sum(path.startswith(args.prefix + "/") for path in bench[key])
    if design.get("model"):
        design["model"] = relocate(design["model"], args.prefix, folders)
    if moved == 0:
        print(f"relocate_design: FAIL, no source of {args.design} lies in {sorted(folders)}")
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"relocate_design: {args.out}, {moved} sources in {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
