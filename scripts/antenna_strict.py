#!/usr/bin/env python3
"""The kit's antenna deck, counted strictly, on the top's merged GDS.

The kit's deck credits a net with a diode wherever the diode sits on the net,
so a gate whose diode only a higher metal joins passes at the lower layers,
where the charge collects before that metal is made. The partitions' abstracts
carry no antenna values, so the router's own check does not see the nets that
cross a partition's edge either. This script writes a run-time copy of the
kit's deck, outside the repository, in which a diode counts only at the layers
that already join it: the net-wide diode flag is held at 0, and each layer's
ratio is taken as 0 where a diode of more than 0.16 um2 is joined at that
layer. It then reads the deck's report.

    antenna_strict.py deck --kit DECK --out COPY
    antenna_strict.py strip --gds IN --top CELL --cell MASTER --out OUT
    antenna_strict.py read --report REPORT --log LOG [--expect-fail]

`read` exits 0 only when the deck ran to its end and reported no item (with
--expect-fail, only when it reported at least one). A missing or unreadable
report or log fails.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

# (what it does, pattern, replacement); each pattern must match exactly once
EDITS = [
    ("the net-wide diode flag held at 0",
     re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    ("each layer's ratio evaluation joined to the diode layer",
     re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
    ("a layer's ratio taken as 0 where that layer already joins a diode",
     re.compile(r"area\(#\{var\}\)"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^(\s*)script_dir\s*=.*$", re.M)


def derive(kit, out):
    with open(kit) as source:
        text = source.read()
    for what, pattern, replacement in EDITS:
        text, count = pattern.subn(replacement, text)
        if count != 1:
            sys.exit(f"antenna-strict: {what}: {count} matches in {kit}, 1 expected; the kit's deck changed")
    # the copy runs from another folder, so its helper files are found in the kit's
    text, count = SCRIPT_DIR.subn(lambda m: f"{m.group(1)}script_dir = {os.path.dirname(os.path.abspath(kit))!r}", text)
    if count != 1:
        sys.exit(f"antenna-strict: script_dir: {count} matches in {kit}, 1 expected")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as copy:
        copy.write(text)
    print(f"antenna-strict: wrote {out} from {kit}")


def strip(gds, top, master, out):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"antenna-strict: no cell {top} in {gds}")
    removed = 0
    for inst in list(cell.each_inst()):
        if inst.cell.name == master:
            inst.delete()
            removed += 1
    if removed == 0:
        sys.exit(f"antenna-strict: no {master} placed in {top}, nothing to strip")
    layout.write(out)
    print(f"antenna-strict: removed {removed} {master} from {top}, wrote {out}")


def read(report, log, expect_fail):
    try:
        with open(log) as source:
            log_text = source.read()
    except OSError as error:
        sys.exit(f"antenna-strict: FAIL, no log: {error}")
    if "Executing rule Ant.i" not in log_text:
        sys.exit(f"antenna-strict: FAIL, the deck did not reach its last rule ({log})")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna-strict: FAIL, report not read: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        sys.exit(f"antenna-strict: FAIL, report {report} has no items or categories")
    counts = {}
    worst = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        for value in item.iter("value"):
            found = re.match(r"\[#(sum_m1_\w+)\] float: ([0-9.eE+-]+)", value.text or "")
            if found:
                worst[category] = max(worst.get(category, 0.0), float(found.group(2)))
    for category in sorted(counts):
        print(f"antenna-strict: {category}: {counts[category]} items, largest cumulative ratio {worst.get(category, 0.0):.1f}")
    total = sum(counts.values())
    if expect_fail:
        verdict = "PASS (the bad input fails)" if total else "FAIL (the bad input passed)"
    else:
        verdict = "PASS" if total == 0 else "FAIL"
    print(f"antenna-strict: {total} items in {report}: {verdict}")
    return 0 if verdict.startswith("PASS") else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("deck")
    p.add_argument("--kit", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("strip")
    p.add_argument("--gds", required=True)
    p.add_argument("--top", required=True)
    p.add_argument("--cell", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("read")
    p.add_argument("--report", required=True)
    p.add_argument("--log", required=True)
    p.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    if args.command == "deck":
        derive(args.kit, args.out)
    elif args.command == "strip":
        strip(args.gds, args.top, args.cell, args.out)
    else:
        sys.exit(read(args.report, args.log, args.expect_fail))


if __name__ == "__main__":
    main()
