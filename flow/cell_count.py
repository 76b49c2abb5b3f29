#!/usr/bin/env python3
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w*)$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"^(RM_IHPSG13_\w+|chan)$")


def read_usage(path):
    usage = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1] != "-" and fields[2] != "cells":
            usage[fields[2]] = (int(fields[0]), float(fields[1]))
    return usage


def main(path):
    usage = read_usage(path)
    totals = {"macro": [0, 0.0], "buffer": [0, 0.0], "tie": [0, 0.0], "flop": [0, 0.0], "logic": [0, 0.0]}
    for cell, (count, area) in usage.items():
        if MACRO.match(cell):
            kind = "macro"
        elif BUFFER.match(cell):
            kind = "buffer"
        elif TIE.match(cell):
            kind = "tie"
        elif FLOP.match(cell):
            kind = "flop"
        else:
            kind = "logic"
        totals[kind][0] += count
        totals[kind][1] += area

    counted = totals["logic"][0] + totals["flop"][0]
    counted_area = totals["logic"][1] + totals["flop"][1]
    std_area = counted_area + totals["buffer"][1] + totals["tie"][1]
    print(f"counted_cells {counted}")
    print(f"flops {totals['flop'][0]}")
    print(f"flop_area_um2 {totals['flop'][1]:.1f}")
    print(f"counted_area_um2 {counted_area:.1f}")
    print(f"area_per_counted_cell_um2 {counted_area / max(counted, 1):.2f}")
    print(f"buffers {totals['buffer'][0]}")
    print(f"ties {totals['tie'][0]}")
    print(f"std_cell_area_um2 {std_area:.1f}")
    print(f"macros {totals['macro'][0]}")
    print(f"macro_area_um2 {totals['macro'][1]:.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
