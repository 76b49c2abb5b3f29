#!/usr/bin/env python3
import argparse
import sys

COLUMNS = ["instance", "orientation", "pin edge", "nets", "longest net, um", "at pin",
           "nets reaching behind the macro", "ECO pin buffers"]


def main():
    parser = argparse.ArgumentParser(description="record of the top SRAMs' pin nets")
    parser.add_argument("--table", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for line in open(args.table):
        fields = line.rstrip("\n").replace("\\", "").split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"sram nets: unparsed line in {args.table}: {line.strip()}")
        rows.append(fields)
    if not rows:
        sys.exit(f"sram nets: {args.table} is empty")

    title = f"SRAM pin nets of {args.run}"
    lines = [title, "=" * len(title), "",
             f"Written by ``make sram-nets RUN={args.run}`` (scripts/sram_nets.tcl) from the routed top of "
             f"{args.run}. A net reaches behind its macro when one of its other terminals stands in the macro's "
             "shadow past its middle, seen from the pin edge, so that the net must run round the macro. The ECO pin buffers are the ``sram_pin_*`` buffers "
             "that the ECO stage puts beside an SRAM input whose slew is too high.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([COLUMNS] + rows):
        for column, value in enumerate(row):
            text = f"``{value}``" if index > 0 and column in (0, 5) else value
            lines.append(f"   {'* -' if column == 0 else '  -'} {text}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
