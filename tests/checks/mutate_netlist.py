#!/usr/bin/env python3
import re
import sys

# cells with the same pins and another function
SWAPS = [("sg13g2_nand2_1", "sg13g2_nor2_1"), ("sg13g2_nor2_1", "sg13g2_nand2_1"),
         ("sg13g2_and2_1", "sg13g2_or2_1")]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    for old, new in SWAPS:
        match = re.search(rf"^(\s*){old}(\s+\S+\s*\()", text, re.M)
        if match:
            text = text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]
            name = match.group(2).strip(" (")
            print(f"mutate_netlist: {name} is now {new} instead of {old}")
            break
    else:
        raise SystemExit("mutate_netlist: no cell to change")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
