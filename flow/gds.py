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
    config.instance_property_name = "def_name"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def read_placements(def_path):
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    block = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placements = {}
    for name, x, y, orient in re.findall(
            r"-\s+(\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block):
        placements[name] = (int(x) / dbu, int(y) / dbu, orient)
    return placements


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            for name, width, height in re.findall(
                    r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.MULTILINE | re.DOTALL):
                sizes[name] = (float(width), float(height))
    return sizes


# DEF orientations as rotations and mirrors about the origin
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def place_blocks(layout, top, placements, sizes):
    # A hardened block whose drawn outline is its LEF box is placed again from the DEF,
    # since the reader leaves a mirrored block one height away from its site.
    moved = 0
    for inst in list(top.each_inst()):
        cell = inst.cell
        name = inst.property("def_name")
        if name is None or name not in placements or cell.name not in sizes:
            continue
        width, height = sizes[cell.name]
        if cell.dbbox() != db.DBox(0, 0, width, height):
            continue
        x, y, orient = placements[name]
        rotation = db.DTrans(ORIENTATIONS[orient], 0, 0)
        corner = rotation * cell.dbbox()
        wanted = db.DTrans(ORIENTATIONS[orient], x - corner.left, y - corner.bottom)
        if inst.dcplx_trans != db.DCplxTrans(wanted):
            inst.dcplx_trans = db.DCplxTrans(wanted)
            moved += 1
    return moved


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

    blocks = {name: size for name, size in macro_sizes(args.lef).items() if name in used}
    moved = place_blocks(layout, top, read_placements(args.def_path), blocks)
    if moved:
        print(f"gds: {moved} block instances placed again from the DEF")

    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    layout.write(args.out)
    print(f"gds: {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
