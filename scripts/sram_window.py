#!/usr/bin/env python3
"""Hold of the SRAM input pins against their clock, read from the macros' Liberty."""

import argparse
import bisect
import pathlib
import re
import sys

PIN_CLASSES = ("ADDR", "DIN", "BM", "WEN", "REN", "MEN")


def groups(text):
    # a Liberty file as nested groups: (kind, name, attributes, children)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'([A-Za-z_][\w\[\]:.]*)\s*\(([^)]*)\)\s*([{;]?)|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*);?|(\})', text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(6):
            stack.pop()
        elif token.group(4):
            stack[-1][2][token.group(4)] = token.group(5).strip().strip('"')
        elif token.group(3) == "{":
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2][token.group(1)] = token.group(2)
    return root


def walk(group, pin=None):
    kind, name, attributes, children = group
    if kind in ("pin", "bus"):
        pin = name
    if kind == "timing":
        yield pin, attributes, children
    for child in children:
        yield from walk(child, pin)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def tables(text):
    # yields (pin, timing type, related pin, index_1, index_2, rows) of each constraint table
    for pin, attributes, children in walk(groups(text)):
        for kind, _, table, _ in children:
            if not kind.endswith("_constraint") or "index_2" not in table:
                continue
            index_1 = numbers(table["index_1"])
            index_2 = numbers(table["index_2"])
            values = numbers(table["values"])
            rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
            yield pin, attributes.get("timing_type"), attributes.get("related_pin"), index_1, index_2, rows


def interpolate(axis, value):
    # index and weight of the lower point, extrapolating at the ends as timers do
    place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    weight = (value - axis[place]) / (axis[place + 1] - axis[place])
    return place, weight


def lookup(index_1, index_2, rows, clock_slew, data_slew):
    i, u = interpolate(index_1, clock_slew)
    j, v = interpolate(index_2, data_slew)
    low = rows[i][j] * (1 - v) + rows[i][j + 1] * v
    high = rows[i + 1][j] * (1 - v) + rows[i + 1][j + 1] * v
    return low * (1 - u) + high * u


def holds(path, clock_slew, data_slew):
    result = {}
    for pin, kind, related, index_1, index_2, rows in tables(path.read_text()):
        if kind != "hold_rising" or related is None or not related.endswith("_CLK"):
            continue
        name = re.sub(r"\[.*", "", pin.split("_", 1)[-1])
        if name not in PIN_CLASSES:
            continue
        value = lookup(index_1, index_2, rows, clock_slew, data_slew)
        result[name] = max(result.get(name, value), value)
    return result


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-slew", type=float, required=True, help="clock slew at the macro pin, ns")
    parser.add_argument("--data-slew", type=float, required=True, help="slew at the input pin, ns")
    parser.add_argument("--clock-to-output", type=float, required=True,
                        help="least clock to output of a request register, ns")
    parser.add_argument("--uncertainty", type=float, default=0.05, help="hold uncertainty, ns")
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("liberty", nargs="+", type=pathlib.Path)
    options = parser.parse_args(argv)

    floors = []
    print(f"clock slew {options.clock_slew:.3f} ns, data slew {options.data_slew:.3f} ns, "
          f"clock to output {options.clock_to_output:.3f} ns")
    for path in options.liberty:
        found = holds(path, options.clock_slew, options.data_slew)
        if not found:
            sys.exit(f"sram window: no hold table against a clock pin in {path}")
        pin, hold = max(found.items(), key=lambda item: item[1])
        floor = hold + options.uncertainty - options.early_derate * options.clock_to_output
        floors.append(floor)
        shown = ", ".join(f"{name} {value:.3f}" for name, value in sorted(found.items()))
        print(f"{path.name}: hold {shown}; floor {floor:.3f} ns from {pin}")
    print(f"sram window: floor {max(floors):.3f} ns")


if __name__ == "__main__":
    main(sys.argv[1:])
