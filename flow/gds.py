#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def read_def(def_path, lef_paths, map_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lef, args.map)
    top = layout.top_cell()
    if top.name != args.top:
        sys.exit(f"gds: the DEF's top cell is {top.name}, not {args.top}")

    # the cells' abstracts give way to their drawn layouts, vias stay as the DEF has them
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    for name in used:
        layout.cell(name).clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, options)

    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    layout.write(args.out)
    print(f"gds: {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
