#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells and macros")
    parser.add_argument("--black-box", default="", help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the platform's layer map
    # The LEF files are named here in full, because the technology file gives
    # them relative to the DEF's folder and vias go missing with only a warning
    # when the DEF lies elsewhere.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: FAIL, no cell {arguments.top} in {arguments.def_file}")
        return 1
    print(f"merge_gds: read {arguments.def_file}, {top.child_instances()} instances in {arguments.top}")

    # Find each cell's layout in the kit
    sources = {}
    kit_layouts = []
    for path in arguments.gds:
        kit = db.Layout()
        kit.read(path)
        kit_layouts.append(kit)
        for cell in kit.each_cell():
            sources.setdefault(cell.name, cell)
        print(f"merge_gds: read {path}, {kit.cells()} cells")
    for kit in kit_layouts:
        if abs(kit.dbu - layout.dbu) > 1e-9:
            print(f"merge_gds: FAIL, database units differ: {kit.dbu} against {layout.dbu}")
            return 1

    # Replace the abstract of every placed cell by its layout
    # Vias that the DEF reader made are kept, and a macro without a layout is
    # left empty as a black box.
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    used = {layout.cell(index).name for index in top.each_child_cell()}
    replaced = 0
    boxes = []
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name.startswith("VIA_") or name.endswith("_DEF_FILL"):
            continue
        source = sources.get(name)
        if source is None:
            if black_box is not None and black_box.fullmatch(name):
                cell.clear()
                boxes.append(name)
            else:
                missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    print(f"merge_gds: {replaced} cells from the kit, black boxes: {', '.join(boxes) or 'none'}")
    if missing:
        print(f"merge_gds: FAIL, {len(missing)} cells without a layout, such as {missing[0]}")
        return 1

    # Write the top cell and what it uses
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
    print(f"merge_gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
