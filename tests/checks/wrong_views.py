#!/usr/bin/env python3
import argparse
import re
import sys


def moved_pin(text, pin, shift):
    """The pin's shapes moved along the die edge that they lie on."""
    match = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"wrong_views: no pin {pin}")
    body = match.group(1)
    rectangles = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if not rectangles:
        raise SystemExit(f"wrong_views: pin {pin} has no rectangle")
    width = float(re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M).group(1))
    along_y = float(rectangles[0][0]) == 0.0 or float(rectangles[0][2]) == width

    def move(found):
        values = [float(value) for value in found.groups()]
        if along_y:
            values[1] += shift
            values[3] += shift
        else:
            values[0] += shift
            values[2] += shift
        return "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"

    body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, body)
    return text[:match.start(1)] + body + text[match.end(1):]


def longer_arc(text, pin, arc, add):
    """Every value of one timing group of the pin raised by add."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"wrong_views: no pin {pin}")
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]

    def raise_values(found):
        values = ",".join(f"{float(value) + add:g}" for value in found.group(1).split(","))
        return f'"{values}"'

    def raise_group(found):
        return re.sub(r'"([-0-9.,e]+)"', raise_values, found.group(0))

    group = rf"timing\(\) \{{[^{{}}]*timing_type : {arc};(?:[^{{}}]*\{{[^{{}}]*\}})*[^{{}}]*\}}"
    changed, count = re.subn(group, raise_group, body)
    if count == 0 or changed == body:
        raise SystemExit(f"wrong_views: pin {pin} has no {arc} arc with values")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    lef = kinds.add_parser("lef")
    lef.add_argument("source")
    lef.add_argument("target")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--shift", type=float, required=True)
    liberty = kinds.add_parser("liberty")
    liberty.add_argument("source")
    liberty.add_argument("target")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--arc", required=True)
    liberty.add_argument("--add", type=float, required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    if args.kind == "lef":
        text = moved_pin(text, args.pin, args.shift)
    else:
        text = longer_arc(text, args.pin, args.arc, args.add)
    with open(args.target, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
