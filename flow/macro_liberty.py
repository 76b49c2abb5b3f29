#!/usr/bin/env python3
import re
import sys


def main(source, target):
    text = open(source).read()
    cells = list(re.finditer(r"^(\s*cell\s*\(\s*\"?[\w.]+\"?\s*\)\s*\{)[^\n]*\n", text, re.M))
    if len(cells) != 1:
        sys.exit(f"macro liberty: {len(cells)} cells in {source}, not one")
    cell = cells[0]
    if re.search(r"^\s*is_macro_cell\s*:\s*true", text, re.M):
        marked = text
    else:
        marked = text[:cell.end()] + "  is_macro_cell : true;\n" + text[cell.end():]
    with open(target, "w") as out:
        out.write(marked)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: macro_liberty.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
