import math
import os
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.signal_rects = []
        self.pins = {}

    def pin_edge(self):
        """Edge of the outline (R0) that holds every signal pin."""
        x0 = min(r[0] for r in self.signal_rects)
        y0 = min(r[1] for r in self.signal_rects)
        x1 = max(r[2] for r in self.signal_rects)
        y1 = max(r[3] for r in self.signal_rects)
        margin = 2.0
        if y1 <= margin:
            return "S"
        if y0 >= self.height - margin:
            return "N"
        if x1 <= margin:
            return "W"
        if x0 >= self.width - margin:
            return "E"
        raise SystemExit(f"plan: {self.name} has signal pins on more than one edge")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin_is_signal = False
        in_pin = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                in_pin = True
                pin_is_signal = False
                pin_name = words[1]
            elif words[0] == "USE" and in_pin:
                pin_is_signal = words[1] in ("SIGNAL", "CLOCK")
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == macro.name):
                in_pin = False
                if words[0] == "END":
                    macro = None
            elif words[0] == "RECT" and in_pin and pin_is_signal:
                rect = tuple(float(w) for w in words[1:5])
                macro.signal_rects.append(rect)
                macro.pins.setdefault(pin_name, rect)
    return macros


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def read_netlist(path, top):
    """Ports (name, direction, msb, lsb) and instances (name, master) of one module."""
    ports = []
    instances = []
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = PORT.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports.append((name, direction, None, None))
            else:
                ports.append((name, direction, int(msb), int(lsb)))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("wire", "assign", "input", "output"):
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((name, match.group(1)))
    return ports, instances


def port_bits(ports):
    bits = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                bits.append(f"{name}[{index}]")
    return bits


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"plan: setting {name} is not given")
    return float(value)


def snap(value, pitch, up=False):
    steps = value / pitch
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * pitch, 3)


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write_plan(path, variables):
    with open(path, "w") as out:
        for name, value in variables:
            if isinstance(value, list):
                out.write(f"set {name} {{\n")
                for item in value:
                    out.write(f"  {tcl_list(item)}\n")
                out.write("}\n")
            else:
                out.write(f"set {name} {value}\n")
