#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

# targets of the requirements and the plan
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 1.0
DIE_AREA_MAX_MM2 = 7.0
DIE_ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
ARRAY_CHANNEL_MIN = 20.0
ARRAY_CHANNEL_MAX = 40.0
# chains of about 800 flops: up to 5% over passes, as the stitch step allows
CHAIN_LENGTH = 800
CHAIN_LENGTH_MARGIN = 1.05
TOP_SIGNAL_LAYER = {"chan": "Metal5", "spol": "TopMetal1"}
CHAIN_DOMAINS = {"clk": 6, "ring_clk": 1}
PARTITION = "chan"
PARTITIONS = 4

ORIENTATIONS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("R0", "MX"),
    "RM_IHPSG13_2P_256x16_c2_bm_bist": ("R0", "MX"),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": ("R0", "MX"),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": ("R90", "R270"),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("R0", "MX"),
}
DEF_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

WEST_ORDER_TOP = ["adc0_*", "adc1_*", "adc2_*", "adc3_*", "clk", "rst_n", "stokes_data*",
                  "stokes_valid", "stokes_ready", "fe_diode_on", "fe_blank"]

SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SKIPPED_NAMES = re.compile(r"(fill|decap|tap)", re.I)
EDGE_MARGIN = 2.0
TOLERANCE = 0.01


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Pin:
    def __init__(self):
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


def read_lefs(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        master = None
        pin = None
        section = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if master is None and pin is None and key in ("LAYER", "SITE") and ";" not in words:
                section = (key, words[1])
                continue
            if section is not None:
                if key == "TYPE" and words[1] == "ROUTING" and section[0] == "LAYER":
                    layers.append(section[1])
                elif key == "SIZE" and section[0] == "SITE":
                    sites[section[1]] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == section[1]:
                    section = None
                continue
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = Pin()
                master.pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "RECT" and pin is not None:
                pin.rects.append(tuple(float(w) for w in words[1:5]))
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) > 1:
                if words[1] == master.name:
                    master = None
                    pin = None
                elif words[1] in master.pins:
                    pin = None
    return masters, layers, sites


class Component:
    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = {}


def statements(lines):
    buffer = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("END ") and not buffer:
            yield text
            continue
        buffer.append(text)
        if text.endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    layout = Layout()
    section = None
    lines = open(path).read().split("\n")
    for statement in statements(lines):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES",
                                                           "SPECIALNETS"):
            section = None
            continue
        if section is None:
            if key == "UNITS":
                layout.units = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(w) / layout.units for w in words if re.match(r"^-?\d+$", w)]
                layout.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif key == "ROW":
                x, y = float(words[3]) / layout.units, float(words[4]) / layout.units
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) / layout.units if len(words) > 11 else 0.0
                layout.rows.append((x, y, count_x, count_y, step_x, words[2]))
            elif key in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = key
            continue
        if section == "COMPONENTS" and key == "-":
            name, master = words[1], words[2]
            place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
            if place:
                i = place[0]
                x = float(words[i + 2]) / layout.units
                y = float(words[i + 3]) / layout.units
                layout.components[name] = Component(name, master, x, y, words[i + 5])
            else:
                layout.components[name] = Component(name, master, None, None, None)
        elif section == "PINS" and key == "-":
            layout.pins[words[1]] = read_pin(words, layout.units)
        elif section == "BLOCKAGES" and key == "-" and words[1] == "PLACEMENT":
            numbers = [float(w) / layout.units for w in words if re.match(r"^-?\d+$", w)]
            layout.blockages.append(tuple(numbers[:4]))
        elif section == "NETS" and key == "-":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout.nets[name] = connections
            routed = set()
            for i, word in enumerate(words[index:], index):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    routed.add(words[i + 1])
            if routed:
                layout.net_layers[name] = routed
    return layout


def read_pin(words, units):
    pin = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "use": "SIGNAL"}
    for i, word in enumerate(words):
        if word == "NET":
            pin["net"] = words[i + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[i + 1]
        elif word == "USE":
            pin["use"] = words[i + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[i + 1]
        elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
            pin["x"] = float(words[i + 2]) / units
            pin["y"] = float(words[i + 3]) / units
    return pin


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_][\w]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def transform(rect, master, orientation):
    # lower left of the turned outline at the origin, as DEF places it
    x0, y0, x1, y1 = rect
    w, h = master.width, master.height
    maps = {
        "R0": lambda x, y: (x, y),
        "R180": lambda x, y: (w - x, h - y),
        "R90": lambda x, y: (h - y, x),
        "R270": lambda x, y: (y, w - x),
        "MY": lambda x, y: (w - x, y),
        "MX": lambda x, y: (x, h - y),
        "MX90": lambda x, y: (y, x),
        "MY90": lambda x, y: (h - y, w - x),
    }
    a = maps[orientation](x0, y0)
    b = maps[orientation](x1, y1)
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def outline(component, master):
    orientation = DEF_ORIENTATION[component.orientation]
    if orientation in ("R90", "R270", "MX90", "MY90"):
        width, height = master.height, master.width
    else:
        width, height = master.width, master.height
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def union_area(rects):
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({r[1] for r in rects} | {r[3] for r in rects})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            if any(r[0] <= cell[0] and r[2] >= cell[2] and r[1] <= cell[1] and r[3] >= cell[3]
                   for r in rects):
                area += (cell[2] - cell[0]) * (cell[3] - cell[1])
    return area


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, figure, limit, ok):
        self.rows.append({"check": check, "figure": figure, "limit": limit, "ok": bool(ok)})

    def failed(self):
        return [row for row in self.rows if not row["ok"]]

    def print(self, title):
        widths = [max(len(row[key]) for row in self.rows + [{"check": "check", "figure": "figure",
                                                            "limit": "limit"}])
                  for key in ("check", "figure", "limit")]
        print(title)
        print(f"{'check':<{widths[0]}}  {'figure':<{widths[1]}}  {'limit':<{widths[2]}}  result")
        for row in self.rows:
            result = "pass" if row["ok"] else "FAIL"
            print(f"{row['check']:<{widths[0]}}  {row['figure']:<{widths[1]}}  {row['limit']:<{widths[2]}}  {result}")


def plain(name):
    return name.replace("\\", "")


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def standard_cell(master):
    if not master.kind.startswith("CORE"):
        return False
    if any(master.kind.startswith(kind) for kind in SKIPPED_CLASSES):
        return False
    return not SKIPPED_NAMES.search(master.name)


def core_box(layout, masters, sites):
    # rows are cut around the macros, so the macros count too
    boxes = []
    for x, y, count_x, count_y, step_x, site in layout.rows:
        width, height = sites.get(site, (step_x, 0.0))
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + count_y * height))
    for component in layout.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK") and component.x is not None:
            boxes.append(outline(component, master))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
            max(b[3] for b in boxes))


# area

def utilization_limit():
    return f"{UTILIZATION_TARGET:.0f} % +/- {UTILIZATION_TOLERANCE:.0f}"


def check_utilization(report, layout, masters, sites, halo):
    core = core_box(layout, masters, sites)
    if core is None:
        report.add("utilization (plan formula)", "no rows", utilization_limit(), False)
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    blocked = []
    for component in layout.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            box = outline(component, master)
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            blocked.append(clip(grow(box, halo), core))
        elif standard_cell(master):
            cell_area += master.width * master.height
    free = core_area - union_area(blocked)
    plan = 100.0 * cell_area / free
    signoff = 100.0 * (cell_area + macro_area) / core_area
    report.add("utilization (plan formula)", f"{plan:.1f} %", utilization_limit(),
               abs(plan - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)
    report.add("utilization (sign-off style, not a target)", f"{signoff:.1f} %", "-", True)
    report.add("standard cell area", f"{cell_area:.0f} um2", "-", True)
    report.add("core less macros and halos", f"{free:.0f} um2", "-", True)


def check_outline(report, layout):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    area = width * height / 1e6
    aspect = width / height
    report.add("die area", f"{area:.3f} mm2 ({width:.2f} x {height:.2f} um)",
               f"<= {DIE_AREA_MAX_MM2:.1f} mm2", area <= DIE_AREA_MAX_MM2)
    report.add("die aspect", f"{aspect:.3f}", f"{DIE_ASPECT:.3f} +- {ASPECT_TOLERANCE}",
               abs(aspect - DIE_ASPECT) <= ASPECT_TOLERANCE)


def check_array(report, layout, masters):
    boxes = {}
    for component in layout.components.values():
        if component.master == PARTITION:
            boxes[plain(component.name)] = outline(component, masters[PARTITION])
    report.add("partitions", str(len(boxes)), str(PARTITIONS), len(boxes) == PARTITIONS)
    names = sorted(boxes)
    channels = 0
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            beside = min(a[3], b[3]) - max(a[1], b[1]) > 0
            above = min(a[2], b[2]) - max(a[0], b[0]) > 0
            if beside == above:
                continue
            if beside:
                gap = max(b[0] - a[2], a[0] - b[2])
            else:
                gap = max(b[1] - a[3], a[1] - b[3])
            channels += 1
            report.add(f"channel {first} to {second}", f"{gap:.2f} um",
                       f"{ARRAY_CHANNEL_MIN:.0f} to {ARRAY_CHANNEL_MAX:.0f} um",
                       ARRAY_CHANNEL_MIN - TOLERANCE <= gap <= ARRAY_CHANNEL_MAX + TOLERANCE)
    report.add("channels between partitions", str(channels), "4", channels == 4)


# macros

def pin_edge(component, master):
    orientation = DEF_ORIENTATION[component.orientation]
    rects = [transform(r, master, orientation) for pin in master.pins.values()
             if pin.use not in ("POWER", "GROUND") for r in pin.rects]
    if not rects:
        return None
    box = outline(component, master)
    width, height = box[2] - box[0], box[3] - box[1]
    pins = (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))
    edges = []
    if pins[3] <= EDGE_MARGIN:
        edges.append("S")
    if pins[1] >= height - EDGE_MARGIN:
        edges.append("N")
    if pins[2] <= EDGE_MARGIN:
        edges.append("W")
    if pins[0] >= width - EDGE_MARGIN:
        edges.append("E")
    return edges[0] if len(edges) == 1 else None


def clear_width(edge, box, obstacles, core):
    if edge == "S":
        limit = box[1] - core[1]
        for other in obstacles:
            if other[0] < box[2] and other[2] > box[0] and other[3] <= box[1] + TOLERANCE:
                limit = min(limit, box[1] - other[3])
    elif edge == "N":
        limit = core[3] - box[3]
        for other in obstacles:
            if other[0] < box[2] and other[2] > box[0] and other[1] >= box[3] - TOLERANCE:
                limit = min(limit, other[1] - box[3])
    elif edge == "W":
        limit = box[0] - core[0]
        for other in obstacles:
            if other[1] < box[3] and other[3] > box[1] and other[2] <= box[0] + TOLERANCE:
                limit = min(limit, box[0] - other[2])
    else:
        limit = core[2] - box[2]
        for other in obstacles:
            if other[1] < box[3] and other[3] > box[1] and other[0] >= box[2] - TOLERANCE:
                limit = min(limit, other[0] - box[2])
    return limit


def check_macros(report, layout, masters, sites, channel_width, halo):
    core = core_box(layout, masters, sites)
    blocks = [c for c in layout.components.values() if masters[c.master].kind.startswith("BLOCK")]
    srams = [c for c in blocks if c.master != PARTITION]
    boxes = {c.name: outline(c, masters[c.master]) for c in blocks}
    names = {"S": "south", "N": "north", "W": "west", "E": "east"}
    for component in sorted(srams, key=lambda c: c.name):
        master = masters[component.master]
        name = plain(component.name)
        orientation = DEF_ORIENTATION[component.orientation]
        allowed = ORIENTATIONS.get(component.master)
        report.add(f"orientation {name}", orientation, " or ".join(allowed) if allowed else "unplanned macro",
                   allowed is not None and orientation in allowed)
        edge = pin_edge(component, master)
        if edge is None:
            report.add(f"pin edge {name}", "pins on several edges", f"channel >= {channel_width:.0f} um", False)
            continue
        box = boxes[component.name]
        others = [b for n, b in boxes.items() if n != component.name]
        width = clear_width(edge, box, others, core)
        report.add(f"pin edge {name}", f"{names[edge]}, {width:.1f} um clear",
                   f"channel >= {channel_width:.0f} um", width >= channel_width - TOLERANCE)

    # halos: placement blockages around every macro, and no cell inside
    missing = []
    for component in blocks:
        need = grow(boxes[component.name], halo - TOLERANCE)
        if not any(b[0] <= need[0] and b[1] <= need[1] and b[2] >= need[2] and b[3] >= need[3]
                   for b in layout.blockages):
            missing.append(plain(component.name))
    shown = f" ({', '.join(missing[:3])})" if missing else ""
    report.add("macros without a halo blockage", f"{len(missing)}{shown}", "0", not missing)

    halos = [grow(boxes[c.name], halo) for c in blocks]
    inside = 0
    example = ""
    for component in layout.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK") or component.x is None:
            continue
        cell = (component.x, component.y, component.x + master.width, component.y + master.height)
        for box in halos:
            if overlap(cell, box):
                inside += 1
                example = example or plain(component.name)
                break
    report.add("cells inside macro halos", str(inside) + (f" ({example})" if example else ""), "0", inside == 0)

    overlaps = []
    for i, first in enumerate(blocks):
        for second in blocks[i + 1:]:
            if overlap(boxes[first.name], boxes[second.name]):
                overlaps.append(f"{plain(first.name)}/{plain(second.name)}")
    report.add("overlapping macros", str(len(overlaps)), "0", not overlaps)


# pins

def pin_sides(layout):
    x0, y0, x1, y1 = layout.die
    sides = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        sides[name] = side if distances[side] <= EDGE_MARGIN else "inside"
    return sides


def group(layout, patterns):
    return [n for n in layout.pins if any(matches(n, p) for p in patterns)]


def check_pins_partition(report, layout):
    sides = pin_sides(layout)
    faces = {
        "W": ["s_*", "b_*", "ft_s_in*", "ft_b_out*"],
        "E": ["ft_s_out*", "ft_b_in*"],
        "S": ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_rx_*", "ring_tx_*", "scan_en", "test_mode",
              "scan_in*", "scan_out*"],
    }
    wrong = []
    for name, side in sides.items():
        expected = [face for face, patterns in faces.items() if any(matches(name, p) for p in patterns)]
        if not expected or side != expected[0]:
            wrong.append(f"{name} {side}")
    report.add("pins on the wrong face", str(len(wrong)) + (f" ({', '.join(sorted(wrong)[:3])})" if wrong else ""),
               "0", not wrong)

    y = {n: layout.pins[n]["y"] for n in sides}
    x = {n: layout.pins[n]["x"] for n in sides}
    legs = group(layout, ["s_*", "b_*"])
    feed = group(layout, ["ft_s_in*", "ft_b_out*"])
    ok = legs and feed and max(y[n] for n in legs) < min(y[n] for n in feed)
    report.add("west face order", "stream and bins south of feedthrough" if ok else "out of order",
               "s_*, b_* at the south end", ok)

    opposite = True
    for east, west in (("ft_s_out*", "s_*"), ("ft_b_in*", "b_*")):
        east_pins, west_pins = group(layout, [east]), group(layout, [west])
        if not east_pins or not west_pins:
            opposite = False
            continue
        pitch = 5.0
        low, high = min(y[n] for n in west_pins) - pitch, max(y[n] for n in west_pins) + pitch
        opposite &= all(low <= y[n] <= high for n in east_pins)
    report.add("east face opposite the legs", "yes" if opposite else "no", "ft_s_out by s_*, ft_b_in by b_*",
               opposite)

    ring_in = group(layout, ["ring_rx_*"])
    ring_out = group(layout, ["ring_tx_*"])
    clocks = group(layout, ["clk", "rst_n", "ring_clk", "ring_rst_n"])
    south = [n for n in sides if sides[n] == "S"]
    width = layout.die[2] - layout.die[0]
    ok = bool(ring_in and ring_out and clocks)
    if ok:
        others = [n for n in south if n not in ring_in]
        ok &= max(x[n] for n in ring_in) < min(x[n] for n in others)
        others = [n for n in south if n not in ring_out]
        ok &= min(x[n] for n in ring_out) > max(x[n] for n in others)
        ok &= all(abs(x[n] - width / 2) <= width / 4 for n in clocks)
    report.add("south face order", "ring in west, clocks middle, ring out east" if ok else "out of order",
               "ring_rx west end, clocks middle, ring_tx east end", ok)


def check_pins_top(report, layout):
    sides = pin_sides(layout)
    west = [n for n in sides if any(matches(n, p) for p in WEST_ORDER_TOP)]
    wrong = [f"{n} {sides[n]}" for n in sides if sides[n] != ("W" if n in west else "N")]
    report.add("pins on the wrong edge", str(len(wrong)) + (f" ({', '.join(sorted(wrong)[:3])})" if wrong else ""),
               "0", not wrong)

    y = {n: layout.pins[n]["y"] for n in sides}
    order_ok = True
    previous = None
    for pattern in WEST_ORDER_TOP:
        pins = [n for n in west if matches(n, pattern)]
        if not pins:
            order_ok = False
            continue
        if previous is not None and min(previous) <= max(y[n] for n in pins):
            order_ok = False
        previous = [y[n] for n in pins]
    report.add("west edge order", "north to south as listed" if order_ok else "out of order",
               "adc0..adc3, clk, rst_n, stokes, fe", order_ok)


# scan

def single_input(master):
    inputs = [p for p, pin in master.pins.items() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
    outputs = [p for p, pin in master.pins.items() if pin.direction == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.name.startswith(("sg13g2_tie",))


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.sinks = {}
        self.driver = {}
        self.port_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                self.net_of[(inst, pin)] = net
                master = masters[layout.components[inst].master]
                direction = master.pins[pin].direction if pin in master.pins else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.masters[self.layout.components[inst].master]

    def through(self, inst):
        master = self.master(inst)
        if not single_input(master) or master.kind.startswith("BLOCK"):
            return None
        return [p for p, pin in master.pins.items() if pin.direction == "OUTPUT"][0]

    def forward(self, net, pins):
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks.get(current, []):
                if pin in pins:
                    found.append((inst, pin))
                else:
                    output = self.through(inst)
                    if output and (inst, output) in self.net_of:
                        todo.append(self.net_of[(inst, output)])
            for port, port_net in self.port_net.items():
                if port_net == current:
                    found.append(("PIN", port))
        return found

    def backward(self, inst, pin, stop=None):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            for port, port_net in self.port_net.items():
                if port_net == net and self.layout.pins.get(port, {}).get("direction") == "INPUT":
                    return ("PIN", port)
            if net not in self.driver:
                return None
            source, output = self.driver[net]
            master = self.master(source)
            if stop and stop(master):
                return (source, output)
            if "GCLK" in master.pins and "CLK" in master.pins:
                net = self.net_of.get((source, "CLK"))
            elif self.through(source):
                inputs = [p for p, pin in master.pins.items() if pin.direction == "INPUT"
                          and pin.use not in ("POWER", "GROUND")]
                net = self.net_of.get((source, inputs[0]))
            else:
                return (source, output)
        return None


def synchronizer_instances(rtl):
    names = set()
    pattern = re.compile(r"\b(sync_2ff|reset_sync)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)
    for path in glob.glob(os.path.join(rtl, "**", "*.sv"), recursive=True):
        for match in pattern.finditer(open(path).read()):
            names.add(match.group(2))
    return names


def first_stage(name, synchronizers):
    parts = plain(name).split("$")[0].split(".")
    return len(parts) >= 2 and re.sub(r"\[\d+\]$", "", parts[-1]) == "stage1" and \
        re.sub(r"\[\d+\]$", "", parts[-2]) in synchronizers


def read_chain_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"^scan chain (\d+): clock (\S+), (\d+) flops", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def check_chains(report, layout, masters, chain_report, chain_count, rtl):
    limit = int(CHAIN_LENGTH * CHAIN_LENGTH_MARGIN)
    if not chain_report or not os.path.exists(chain_report):
        report.add("scan chain report", "missing", chain_report or "-", False)
        return
    chains = read_chain_report(chain_report)
    report.add("scan chains", str(len(chains)), str(chain_count), len(chains) == chain_count)
    for domain, count in CHAIN_DOMAINS.items():
        found = sum(1 for d, _ in chains.values() if d == domain)
        report.add(f"scan chains on {domain}", str(found), str(count), found == count)
    longest = max((length for _, length in chains.values()), default=0)
    report.add("longest scan chain", f"{longest} flops", f"<= {limit} (about {CHAIN_LENGTH})", 0 < longest <= limit)

    # each chain traced through the layout from its scan input to its scan output
    netlist = Netlist(layout, masters)
    synchronizers = synchronizer_instances(rtl)
    scan_pins = {"SCD", "SI"}
    for port in sorted(chains):
        domain, length = chains[port]
        net = netlist.port_net.get(f"scan_in[{port}]")
        flops = []
        problem = ""
        while net is not None:
            reached = netlist.forward(net, scan_pins)
            ends = [r for r in reached if r[0] == "PIN" and r[1] == f"scan_out[{port}]"]
            steps = [r for r in reached if r[0] != "PIN"]
            if ends and not steps:
                break
            if len(steps) != 1:
                problem = f"{len(steps)} scan inputs after {len(flops)} flops"
                break
            inst = steps[0][0]
            if inst in flops:
                problem = "a loop"
                break
            flops.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        else:
            problem = problem or f"broken after {len(flops)} flops"
        if not flops and not problem:
            problem = "no flops"
        if problem:
            report.add(f"scan chain {port} in the layout", problem, f"{length} flops to scan_out[{port}]", False)
            continue

        clocks = set()
        for inst in flops:
            root = netlist.backward(inst, "CLK")
            clocks.add(root[1] if root and root[0] == "PIN" else "?")
        same = len(flops) == length and clocks == {domain}
        report.add(f"scan chain {port} in the layout", f"{len(flops)} flops on {', '.join(sorted(clocks))}",
                   f"{length} flops on {domain}", same)

        last = flops[-1]
        source = netlist.backward(last, "D", stop=lambda m: any(p.direction == "OUTPUT" for p in m.pins.values())
                                  and any(n in m.pins for n in ("SCD", "SI")))
        crossing = False
        if source and source[0] != "PIN" and source[0] in layout.components:
            root = netlist.backward(source[0], "CLK")
            crossing = bool(root and root[0] == "PIN" and root[1] != domain)
        bad = first_stage(last, synchronizers) or crossing
        report.add(f"scan chain {port} last flop", plain(last) if bad else "not a synchronizer input",
                   "no synchronizer first stage", not bad)


# routing layers

def check_layers(report, layout, settings, level, layers):
    wanted = TOP_SIGNAL_LAYER[level]
    setting = settings.get(f"{level}_MAX_ROUTING_LAYER", "unset")
    report.add("top signal layer (settings)", setting, wanted, setting == wanted)
    if wanted not in layers:
        report.add("routing layers", "unknown layer", wanted, False)
        return
    allowed = set(layers[:layers.index(wanted) + 1])
    high_pins = [n for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")
                 and p["layer"] not in allowed]
    report.add("signal pins above the top layer", str(len(high_pins)), "0", not high_pins)
    high_nets = [n for n, used in layout.net_layers.items() if used - allowed]
    routed = "unrouted" if not layout.net_layers else str(len(high_nets))
    report.add("signal nets routed above the top layer", routed, "0", not high_nets)


def latest_layout(build, level):
    layouts = sorted(glob.glob(os.path.join(build, level, "[5-9]_*.def")))
    return layouts[-1] if layouts else None


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of one level's layout")
    parser.add_argument("--level", required=True, choices=["chan", "spol"])
    parser.add_argument("--def", dest="layout", help="placed or routed DEF (default: the latest in BUILD/LEVEL)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--chains", help="the flow's chain report (default: BUILD/LEVEL/4_stitch.log)")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--json", help="write the table here too")
    args = parser.parse_args()

    report = Report()
    layout_path = args.layout or latest_layout(args.build, args.level)
    if not layout_path or not os.path.exists(layout_path):
        report.add("placed layout", "missing", f"{args.build}/{args.level}/[5-9]_*.def", False)
        report.print(f"{args.level}: no layout")
        finish(report, args.json)

    missing = [path for path in args.lef + [args.settings] if not os.path.exists(path)]
    if missing:
        report.add("inputs", f"missing {missing[0]}", "all present", False)
        report.print(f"{args.level}: {layout_path}")
        finish(report, args.json)

    masters, layers, sites = read_lefs(args.lef)
    layout = read_def(layout_path)
    unknown = sorted({c.master for c in layout.components.values() if c.master not in masters})
    if unknown:
        report.add("masters without a LEF", ", ".join(unknown[:3]), "none", False)
        report.print(f"{args.level}: {layout_path}")
        finish(report, args.json)
    settings = read_settings(args.settings)
    halo = float(settings["MACRO_HALO"])

    if args.level == PARTITION:
        check_utilization(report, layout, masters, sites, halo)
        check_macros(report, layout, masters, sites, float(settings["CHAN_PAIR_CHANNEL"]), halo)
        check_pins_partition(report, layout)
    else:
        check_outline(report, layout)
        check_array(report, layout, masters)
        check_macros(report, layout, masters, sites, float(settings["ACCUM_PAIR_CHANNEL"]), halo)
        check_pins_top(report, layout)
    chain_report = args.chains or os.path.join(args.build, args.level, "4_stitch.log")
    check_chains(report, layout, masters, chain_report, int(settings[f"{args.level}_SCAN_CHAINS"]), args.rtl)
    check_layers(report, layout, settings, args.level, layers)

    report.print(f"{args.level}: {layout_path}")
    finish(report, args.json)


def finish(report, json_path):
    failed = report.failed()
    print(f"{len(report.rows) - len(failed)} passed, {len(failed)} failed")
    if json_path:
        with open(json_path, "w") as out:
            json.dump(report.rows, out, indent=1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
