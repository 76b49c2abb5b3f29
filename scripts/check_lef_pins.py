#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# a point (x, y) of a pin shape under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def read_lef(path):
    """The macro's size, origin, pins and obstruction layers, in microns."""
    macro = {"pins": {}, "obstructions": set(), "origin": (0.0, 0.0)}
    names = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "MACRO":
            names.append(words[1])
        elif keyword == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and section is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif section == "pin" and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif keyword == "RECT" and section == "pin":
            values = [float(word) for word in words[1:5]]
            pin["shapes"].append((layer, rectangle(*values)))
        elif keyword in ("POLYGON", "VIA") and section == "pin":
            raise Unparsed(f"{path}:{number}: pin shape {keyword} is not read")
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    if len(names) != 1:
        raise Unparsed(f"{path}: {len(names)} macros, not one")
    if "size" not in macro:
        raise Unparsed(f"{path}: no SIZE")
    macro["name"] = names[0]
    return macro


def rectangle(x1, y1, x2, y2):
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def read_def(path):
    """The die, pins and routed layers of a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not (units and die):
        raise Unparsed(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [tuple(int(v) for v in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        raise Unparsed(f"{path}: a die of {len(points)} points is not read")
    design = {"die": tuple(v / scale for v in points[0] + points[1]), "pins": {}}

    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = text.find("\nEND PINS", start.end() if start else 0)
    if not start or end < 0:
        raise Unparsed(f"{path}: no PINS section")
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: unread pin statement {statement.strip()[:60]!r}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        design["pins"][words[1]] = pin
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "+" and following == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif word == "+" and following == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif word == "+" and following == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif word == "+" and following == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2
                x1, y1, x2, y2 = (int(words[index + k]) for k in (1, 2, 5, 6))
                ports[-1]["shapes"].append((layer, (x1, y1, x2, y2)))
                index += 8
            elif word == "+" and following in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                x, y = int(words[index + 3]), int(words[index + 4])
                ports[-1]["place"] = (x, y, words[index + 6])
                index += 7
            else:
                index += 1
        for port in ports:
            if port["place"] is None or port["place"][2] not in ORIENTATIONS:
                raise Unparsed(f"{path}: pin {words[1]} has a port without a placement")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"].append((layer, rectangle((x + ax) / scale, (y + ay) / scale,
                                                       (x + bx) / scale, (y + by) / scale)))

    # layers that the level's own wires use, signal and supply
    design["routed"] = set()
    for section in ("SPECIALNETS", "NETS"):
        begin = re.search(rf"^{section} \d+ ;", text, re.M)
        if not begin:
            continue
        finish = text.find(f"\nEND {section}", begin.end())
        for match in re.finditer(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) (\S+)", text[begin.end():finish]):
            design["routed"].add(match.group(1))
    return design


def edges(box, width, height):
    x1, y1, x2, y2 = box
    found = []
    if x1 <= 0.0005:
        found.append("W")
    if x2 >= width - 0.0005:
        found.append("E")
    if y1 <= 0.0005:
        found.append("S")
    if y2 >= height - 0.0005:
        found.append("N")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    label = args.label
    try:
        macro = read_lef(args.lef)
        design = read_def(args.layout)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"{label}: FAIL could not read the views: {error}")
        return 1

    misses = []
    x0, y0, x1, y1 = design["die"]
    width, height = round(x1 - x0, 3), round(y1 - y0, 3)
    if macro["size"] != (width, height):
        misses.append(f"outline: LEF {macro['size'][0]} by {macro['size'][1]}, DEF die {width} by {height}")
    if macro["origin"] != (round(-x0, 3), round(-y0, 3)):
        misses.append(f"outline: LEF origin {macro['origin']}, DEF die corner ({x0}, {y0})")

    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        misses.append(f"{name} in the DEF, not in the LEF")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        misses.append(f"{name} in the LEF, not in the DEF")

    placed = collections.Counter()
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        routed, abstract = design["pins"][name], macro["pins"][name]
        for field in ("direction", "use"):
            if routed[field] != abstract[field]:
                misses.append(f"{name} {field}: LEF {abstract[field]}, DEF {routed[field]}")
        shapes = sorted((layer, tuple(round(v - o, 3) for v, o in zip(box, (x0, y0, x0, y0))))
                        for layer, box in routed["shapes"])
        if sorted(abstract["shapes"]) != shapes:
            misses.append(f"{name} shapes: LEF {sorted(abstract['shapes'])}, DEF {shapes}")
        if not shapes:
            misses.append(f"{name} has no shape")
        if routed["use"] in ("POWER", "GROUND"):
            placed[(routed["use"].lower(), shapes[0][0] if shapes else "-")] += 1
            continue
        for layer, box in abstract["shapes"]:
            sides = edges(box, width, height)
            if len(sides) != 1:
                misses.append(f"{name} on {layer} at {box} touches {len(sides)} die edges, not one")
            else:
                placed[(sides[0], layer)] += 1

    unblocked = sorted(layer for layer in design["routed"] if layer not in macro["obstructions"])
    for layer in unblocked:
        misses.append(f"obstruction: the layout's wires use {layer}, which the LEF leaves open")

    print(f"{label}: {macro['name']} {width} by {height} um, {len(macro['pins'])} pins, "
          f"obstructions on {', '.join(sorted(macro['obstructions']))}")
    for (side, layer), count in sorted(placed.items()):
        print(f"{label}: {count:4d} pin shapes {side} on {layer}")
    for miss in misses:
        print(f"{label}: MISS {miss}")
    checked = len(set(design["pins"]) | set(macro["pins"]))
    print(f"{label}: {'FAIL' if misses else 'PASS'} {len(misses)} mismatches over {checked} pins, "
          f"the outline and {len(design['routed'])} routed layers")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
