#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

LEVEL_TITLES = {"chan": "Partition ``chan``", "spol": "Top ``spol``"}
CELL_AREA_TOLERANCE = 1.0
POWER_TOLERANCE_MW = 0.01
LATENCY_TOLERANCE = 0.002
GENERATOR = "scripts/clock_tables.py"
NOT_COVERED = """Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
"""


class TableError(Exception):
    pass


def read_tsv(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF components and routed wire length of every net by layer
def read_def(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise TableError(f"{path} has no END DESIGN, so it is cut short")
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not scale:
        raise TableError(f"{path} has no UNITS line")
    dbu = float(scale.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise TableError(f"{path} has no COMPONENTS section")
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M))
    if len(components) != int(section.group(1)):
        raise TableError(f"{path} lists {len(components)} components against {section.group(1)} declared")

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise TableError(f"{path} has no NETS section")
    lengths = {}
    uses = {}
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise TableError(f"{path}: cannot read the net statement starting {' '.join(tokens[:4])}")
        name = tokens[1]
        layers = collections.Counter()
        use = "SIGNAL"
        layer = None
        previous = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "USE":
                use = tokens[index + 1]
                index += 2
                continue
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                previous = None
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                end = tokens.index(")", index)
                if token == "VIRTUAL":
                    previous = (float(tokens[index + 2]) if tokens[index + 2] != "*" else previous[0],
                                float(tokens[index + 3]) if tokens[index + 3] != "*" else previous[1])
                index = end + 1
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if token == "(" and layer is not None:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) < 2:
                    raise TableError(f"{path}: net {name} has a point without coordinates")
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                if previous is not None:
                    layers[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
                index = end + 1
                continue
            if token == "(":
                index = tokens.index(")", index) + 1
                continue
            index += 1
        lengths[name] = layers
        uses[name] = use
    if len(lengths) != int(section.group(1)):
        raise TableError(f"{path} lists {len(lengths)} nets against {section.group(1)} declared")
    return components, lengths, uses


def read_synthesis(path, masters):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    cells = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\($", line)
        if match and match.group(1) in masters:
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise TableError(f"{path} holds no cell of the libraries")
    return cells


def count_of(value, word, plural=None):
    return f"{value} {word if value == 1 else (plural or word + 's')}"


def literal(name):
    return f"``{plain(name)}``"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(header, rows, first_width=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[i])), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# clock trees
class Tree:
    def __init__(self, rows):
        self.nodes = {}
        self.rows = rows
        self.ports = {}
        for row in rows:
            if row["kind"] == "port":
                self.ports[row["clock"]] = row
        if not self.ports:
            raise TableError("the tree table holds no clock port")
        self.cells = {row["instance"]: row for row in rows if row["kind"] in ("buffer", "inverter", "gate")}
        self.fall_edge = {clock: float(row["out_min_fall"]) for clock, row in self.ports.items()}

    def path(self, row):
        chain = [row]
        parent = row["parent"]
        while parent != "-" and parent not in self.ports:
            if parent not in self.cells:
                raise TableError(f"tree: {row['input']} has a parent {parent} outside the tree")
            chain.append(self.cells[parent])
            parent = self.cells[parent]["parent"]
        chain.append(self.ports[row["clock"]])
        return list(reversed(chain))

    def sinks(self, clock, kinds):
        return [row for row in self.rows if row["clock"] == clock and row["kind"] in kinds]

    # latency of the rising edge at a pin, midway between early and late
    def latency(self, row, side="in"):
        chain = self.path(row)
        if side == "in":
            chain = chain[:-1]
        inversions = sum(1 for node in chain if node["kind"] == "inverter")
        edge = self.fall_edge[row["clock"]] if inversions % 2 else 0.0
        return mid(row, side, "rise") - edge

    def stages(self, row):
        counts = collections.Counter(node["kind"] for node in self.path(row))
        return counts["buffer"], counts["inverter"], counts["gate"]


def mid(row, side, edge):
    return (float(row[f"{side}_min_{edge}"]) + float(row[f"{side}_max_{edge}"])) / 2


def clock_sections(level, tree, flow_tree, lengths, layers, signoff):
    out = []
    clocks = sorted(tree.ports)
    kinds = [("register", "registers"), ("macro", "SRAM clock pins"), ("partition", "partition clock pins")]
    summary = {}

    # insertion delay and skew
    rows = []
    for clock in clocks:
        for kind, label in kinds:
            sinks = tree.sinks(clock, {kind})
            if not sinks:
                continue
            latencies = [tree.latency(row) for row in sinks]
            low, high = min(latencies), max(latencies)
            mean = statistics.fmean(latencies)
            flow = [flow_tree.latency(row) for row in flow_tree.sinks(clock, {kind})]
            if len(flow) != len(sinks):
                raise TableError(f"{level}: the two sessions find {len(sinks)} and {len(flow)} {label} on {clock}")
            rows.append([clock, label, len(sinks), f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{high - low:.3f}",
                         f"{statistics.fmean(flow):.3f}", f"{max(flow) - min(flow):.3f}"])
            summary[(clock, kind)] = (len(sinks), low, mean, high)
    if ("clk", "register") not in summary:
        raise TableError(f"{level}: no register is clocked from clk")
    count, low, mean, high = summary[("clk", "register")]
    figures = signoff["figures"]
    if abs(mean - figures["clock_latency_ns"]) > LATENCY_TOLERANCE or \
            abs(high - low - figures["clock_skew_ns"]) > LATENCY_TOLERANCE:
        raise TableError(f"{level}: registers on clk read {mean:.4f} ns and {high - low:.4f} ns of skew, sign-off "
                         f"{figures['clock_latency_ns']:.4f} and {figures['clock_skew_ns']:.4f} ns")
    out.append(heading("Insertion delay and skew", "~"))
    out.append("Arrival of the rising edge at slow in ns from the clock port, midway between the early and "
               "late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The "
               "last two columns give the mean and skew on the flow's own extraction.\n")
    out.append(table(["clock", "pins", "count", "min", "mean", "max", "skew", "flow mean", "flow skew"], rows))
    out.append(f"\nSign-off reads ``clock_latency_ns`` {figures['clock_latency_ns']:.3f} and "
               f"``clock_skew_ns`` {figures['clock_skew_ns']:.3f} for this level, the registers on ``clk`` "
               f"above within {LATENCY_TOLERANCE * 1000:.0f} ps.\n")

    # stages from the port
    rows = []
    for clock in clocks:
        spread = collections.Counter()
        for kind, _ in kinds:
            for row in tree.sinks(clock, {kind}):
                spread[(tree.stages(row), kind)] += 1
        for counts in sorted({key[0] for key in spread}, key=lambda item: (sum(item), item)):
            rows.append([clock, sum(counts), *counts, *(spread[(counts, kind)] or "" for kind, _ in kinds)])
    summary["stages"] = max(sum(tree.stages(row)) for row in tree.sinks("clk", {"register"}))
    out.append(heading("Stages from the port", "~"))
    out.append("Sinks by the number of buffers, inverters and clock gates between them and the clock port.\n")
    out.append(table(["clock", "stages", "buffers", "inverters", "gates", "registers", "SRAM pins",
                      "partition pins"], rows))
    diodes = sum(1 for row in tree.rows if row["kind"] == "diode")
    others = [row for row in tree.rows if row["kind"] == "other"]
    text = f"The clock nets also carry {count_of(diodes, 'antenna diode') if diodes else 'no antenna diode'}"
    if others:
        text += (f" and {count_of(len(others), 'other load')} that are neither tree cells nor sinks, such as "
                 + ", ".join(literal(row["input"]) for row in others[:5]))
    out.append(text + ".\n")

    # cells of the tree by master
    masters = collections.Counter((row["clock"], row["kind"], row["master"]) for row in tree.cells.values())
    rows = []
    for kind in ("buffer", "inverter", "gate"):
        for master in sorted({key[2] for key in masters if key[1] == kind},
                             key=lambda name: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", name)]):
            rows.append([kind, master, *(masters[(clock, kind, master)] or "" for clock in clocks)])
    rows.append(["all", "", *(sum(value for key, value in masters.items() if key[0] == clock) for clock in clocks)])
    out.append(heading("Tree cells by master", "~"))
    out.append("Every buffer, inverter and clock gate between a clock port and its sinks, "
               "the SRAM clock buffers included.\n")
    out.append(table(["kind", "master", *clocks], rows))

    # wire by layer
    rows = []
    for clock in clocks:
        nets = [tree.ports[clock]["net"]] + [row["net"] for row in tree.cells.values() if row["clock"] == clock]
        total = collections.Counter()
        for net in nets:
            if net not in lengths:
                raise TableError(f"{level}: clock net {net} is not in the DEF")
            total.update(lengths[net])
        if sum(total.values()) <= 0:
            raise TableError(f"{level}: the nets of {clock} carry no routed wire")
        rows.append([clock, len(nets), *(number(total[layer]) for layer in layers), number(sum(total.values()))])
        summary[("wire", clock)] = sum(total.values())
    out.append(heading("Clock wire by layer", "~"))
    out.append("Routed length in um of the nets from each clock port to its sinks, from the DEF.\n")
    out.append(table(["clock", "nets", *layers, "all"], rows))

    # sinks per leaf driver
    sink_kinds = {kind for kind, _ in kinds}
    leaf_sinks = collections.Counter(row["parent"] for row in tree.rows
                                     if row["kind"] in sink_kinds and row["parent"] in tree.cells)
    spread = collections.Counter()
    for name, sinks in leaf_sinks.items():
        cell = tree.cells[name]
        spread[(cell["clock"], int(cell["fanout"]))] += 1
    rows = [[clock, fanout, spread[(clock, fanout)]] for clock, fanout in sorted(spread)]
    out.append(heading("Sinks per leaf driver", "~"))
    out.append("Leaf drivers are the tree cells that drive at least one sink, counted by the "
               "loads on their output net.\n")
    out.append(table(["clock", "fanout", "drivers"], rows))

    # registers by the clock gate above them
    rows = []
    for clock in clocks:
        groups = collections.defaultdict(list)
        for row in tree.sinks(clock, {"register", "macro"}):
            gate = [node["instance"] for node in tree.path(row) if node["kind"] == "gate"]
            groups[(gate[-1] if gate else "", row["kind"])].append(row)
        for (gate, kind), members in sorted(groups.items(), key=lambda item: (item[0][0] != "", item[0])):
            depths = [sum(tree.stages(row)) for row in members]
            latencies = [tree.latency(row) for row in members]
            above = ""
            if gate:
                cell = tree.cells[gate]
                above = f"{len(tree.path(cell)) - 1} / {tree.latency(cell, 'out'):.3f}"
            rows.append([clock, literal(gate) if gate else "none", "registers" if kind == "register" else "SRAM pins", len(members),
                         f"{min(depths)} to {max(depths)}" if min(depths) != max(depths) else min(depths),
                         above, f"{statistics.fmean(latencies):.3f}", f"{max(latencies):.3f}"])
    out.append(heading("Sinks by clock gate", "~"))
    out.append("Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and "
               "including it and the arrival at its output are given in ns. Latency is the mean and the "
               "latest arrival at the sinks.\n")
    out.append(table(["clock", "gate", "sinks", "count", "stages", "gate stage / arrival", "mean", "latest"], rows))

    # path to the latest register
    sinks = tree.sinks("clk", {"register"})
    latest = max(sinks, key=tree.latency)
    chain = tree.path(latest)
    edges = []
    edge = "rise"
    for node in reversed(chain):
        edges.append(edge)
        if node["kind"] == "inverter":
            edge = "fall" if edge == "rise" else "rise"
    edges.reverse()
    inversions = sum(1 for node in chain if node["kind"] == "inverter")
    base = tree.fall_edge["clk"] if inversions % 2 else 0.0
    rows = []
    previous_output = None
    cells_delay = wires_delay = 0.0
    for index, node in enumerate(chain):
        out_edge = edges[index]
        in_edge = ("fall" if out_edge == "rise" else "rise") if node["kind"] == "inverter" else out_edge
        if node["kind"] == "port":
            previous_output = mid(node, "out", out_edge) - base
            rows.append([0, literal(node["instance"]), "port", "", "", "", f"{previous_output:.3f}", node["fanout"],
                         number(sum(lengths[node["net"]].values()))])
            continue
        arrival_in = mid(node, "in", in_edge) - base
        wire = arrival_in - previous_output
        wires_delay += wire
        slew = float(node[f"in_slew_{in_edge}"]) * 1000
        if node["kind"] == "register":
            rows.append([index, literal(node["instance"]), node["master"], f"{slew:.0f}", f"{wire:.3f}", "",
                         f"{arrival_in:.3f}", "", ""])
            continue
        arrival_out = mid(node, "out", out_edge) - base
        cells_delay += arrival_out - arrival_in
        rows.append([index, literal(node["instance"]), node["master"], f"{slew:.0f}", f"{wire:.3f}",
                     f"{arrival_out - arrival_in:.3f}", f"{arrival_out:.3f}", node["fanout"],
                     number(sum(lengths[node["net"]].values()))])
        previous_output = arrival_out
    buffers, inverters, gates = tree.stages(latest)
    single = sum(1 for node in chain[1:-1] if node["fanout"] == "1")
    text = (f"{literal(latest['instance'])} is the register on ``clk`` with the latest arrival, "
            f"{tree.latency(latest):.3f} ns, behind {count_of(buffers, 'buffer')}, "
            f"{count_of(inverters, 'inverter')} and {count_of(gates, 'clock gate')}. Of that, "
            f"{cells_delay:.3f} ns is in the cells and {wires_delay:.3f} ns in the wires between them, and "
            f"{count_of(single, 'stage')} of the {len(chain) - 2} drive a single load.")
    gate_stages = [index for index, node in enumerate(chain) if node["kind"] == "gate"]
    if gate_stages:
        gate = chain[gate_stages[-1]]
        at_gate = tree.latency(gate, "out")
        text += (f" The clock gate {literal(gate['instance'])} is stage {gate_stages[-1]} and its output is "
                 f"reached at {at_gate:.3f} ns. The subtree below it adds {len(chain) - 2 - gate_stages[-1]} "
                 f"stages and {tree.latency(latest) - at_gate:.3f} ns.")
    out.append(heading("Path to the latest register", "~"))
    out.append(text + " Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is "
               "the routed length in um of the net that the cell drives.\n")
    out.append(table(["stage", "cell", "master", "slew", "wire delay", "cell delay", "arrival", "fanout",
                      "wire"], rows))
    return "\n".join(out), summary


# cells by role
ROLE_RULES = [
    ("clkbuf", r"^clkbuf_", "clock tree buffers and inverters", "name ``clkbuf_*``"),
    ("sram_clock_buf", r"^sram_clock_buf\d+$", "SRAM clock buffers", "name ``sram_clock_buf<n>``"),
    ("hold", r"^hold\d+$", "hold buffers", "name ``hold<n>``"),
    ("rebuffer", r"^rebuffer\d+$", "setup repair buffers", "name ``rebuffer<n>``"),
    ("remap", r"^remap\d+$", "logic rebuilt by setup repair", "name ``remap<n>``"),
    ("load_slew", r"^load_slew\d+$", "slew repair buffers", "name ``load_slew<n>``"),
    ("fanout", r"^fanout\d+$", "fanout repair buffers", "name ``fanout<n>``"),
    ("max_cap", r"^max_cap\d+$", "capacitance repair buffers", "name ``max_cap<n>``"),
    ("port", r"^(input\d+|output\d+|port_buf\d+)$", "port buffers", "name ``input<n>``, ``output<n>`` or ``port_buf<n>``"),
]

ROLE_ORDER = [
    ("logic", "function logic from synthesis", "synthesis name, master unchanged"),
    ("resized", "function logic resized by repair", "synthesis name, other master of the same function"),
    ("scan", "scan flip-flops", "synthesis name, plain flop swapped to its scan twin"),
    ("flop", "flip-flops without scan", "synthesis name, sequential, master unchanged"),
    ("gate", "clock gates", "Liberty clock gating cell"),
    ("clkbuf", None, None),
    ("sram_clock_buf", None, None),
    ("hold", None, None),
    ("rebuffer", None, None),
    ("remap", None, None),
    ("load_slew", None, None),
    ("fanout", None, None),
    ("max_cap", None, None),
    ("port", None, None),
    ("antenna_block", "antenna diodes at partition pins", "antenna cell named ``block_antenna_<n>``"),
    ("antenna_repair", "antenna diodes of antenna repair", "antenna cell named ``ANTENNA_<n>``"),
    ("antenna_other", "other antenna diodes", "antenna cell, other name"),
    ("tie", "ties", "master ``sg13g2_tiehi`` or ``sg13g2_tielo``"),
    ("unclassified", "unclassified", "none of the above"),
]

OUTSIDE = [
    ("fill", "fill", "LEF class CORE SPACER, not decap"),
    ("decap", "decap", "LEF class CORE SPACER, named decap"),
    ("tap", "taps", "LEF class CORE WELLTAP"),
    ("sram", "SRAM macros", "block with a memory Liberty"),
    ("partition", "partitions", "block without a memory Liberty"),
]


def classify(name, master, info, synthesis, masters):
    kind = info["type"]
    if kind == "CORE_SPACER":
        return "decap" if "decap" in master else "fill"
    if kind == "CORE_WELLTAP":
        return "tap"
    if info["block"] == "1":
        return "sram" if info["memory"] == "1" else "partition"
    if kind == "CORE_ANTENNACELL":
        if re.match(r"^block_antenna_\d+$", name):
            return "antenna_block"
        if re.match(r"^ANTENNA_\d+$", name):
            return "antenna_repair"
        return "antenna_other"
    if re.search(r"tie(hi|lo)", master):
        return "tie"
    if info["gate"] == "1":
        return "gate"
    key = plain(name)
    if key in synthesis:
        before = synthesis[key]
        if info["sequential"] == "1":
            if before == master:
                return "flop"
            twin = plain_twin(master, masters)
            if twin is not None and family(twin) == family(before):
                return "scan"
            return "unclassified"
        return "logic" if before == master else "resized"
    for role, pattern, _, _ in ROLE_RULES:
        if re.match(pattern, name):
            return role
    return "unclassified"


def family(master):
    return re.sub(r"_\d+$", "", master)


def plain_twin(master, masters):
    match = re.match(r"^(sg13g2_)s(d\w+)$", master)
    if match and f"{match.group(1)}{match.group(2)}" in masters:
        return f"{match.group(1)}{match.group(2)}"
    return None


def role_section(level, cells, masters, synthesis, signoff, tree):
    roles = collections.defaultdict(lambda: [0, 0.0])
    members = collections.defaultdict(list)
    for name, master in cells.items():
        if master not in masters:
            raise TableError(f"{level}: {name} has the master {master}, which no library holds")
        role = classify(name, master, masters[master], synthesis, masters)
        roles[role][0] += 1
        roles[role][1] += float(masters[master]["area_um2"])
        members[role].append(name)

    labels = {role: (label, rule) for role, _, label, rule in ROLE_RULES}
    rows = []
    total_cells = 0
    total_area = 0.0
    for role, label, rule in ROLE_ORDER:
        if label is None:
            label, rule = labels[role]
        count, area = roles.get(role, (0, 0.0))
        if count == 0 and role in ("flop", "antenna_other", "unclassified"):
            continue
        rows.append([label, rule, number(count), number(area, 1)])
        total_cells += count
        total_area += area
    rows.append(["all counted cells", "", number(total_cells), number(total_area, 1)])
    outside_rows = []
    for role, label, rule in OUTSIDE:
        count, area = roles.get(role, (0, 0.0))
        outside_rows.append([label, rule, number(count), number(area, 1)])

    reference = signoff["figures"]["cell_area_um2"]
    placed = signoff["figures"].get("placed_cells")
    difference = total_area - reference
    out = [heading("Cells by role", "~")]
    out.append("Each instance of the routed layout has exactly one role. Rules are tried in the order of "
               "the table, except that fill, decap, taps and macros are taken out first and ties and "
               "clock gates are found by master before the synthesis names are looked up in the "
               "synthesized netlist. Area is the LEF size in um2.\n")
    out.append(table(["role", "rule", "cells", "area"], rows))
    out.append("\nNot counted in the cell area:\n")
    out.append(table(["kind", "rule", "cells", "area"], outside_rows))
    out.append(f"\nSign-off's ``cell_area_um2`` is {number(reference, 4)} um2 and its ``placed_cells`` "
               f"{placed}. The counted cells above add up to {number(total_area, 4)} um2 "
               f"({difference:+.4f} um2) and {total_cells} cells, so sign-off counts every standard cell "
               "but fill, diodes and ties included, and leaves the macros out. The layout holds no "
               "decap or tap cell.\n")
    if abs(difference) > CELL_AREA_TOLERANCE:
        raise TableError(f"{level}: the roles add up to {total_area:.4f} um2, sign-off reads {reference:.4f} um2")
    if placed is not None and placed != total_cells:
        raise TableError(f"{level}: the roles count {total_cells} cells, sign-off places {placed}")

    # the roles of the cells that the tree walk found
    walked = {name for name, row in tree.cells.items() if row["kind"] in ("buffer", "inverter")}
    named = set(members["clkbuf"]) | set(members["sram_clock_buf"])
    gates = {name for name, row in tree.cells.items() if row["kind"] == "gate"}
    if walked == named and gates == set(members["gate"]):
        out.append(f"The walk of the clock trees finds {len(walked)} buffers and inverters, which are exactly "
                   f"the clock tree and SRAM clock buffers above, and {len(gates)} clock gates, which are all "
                   "the clock gates of the layout.\n")
    else:
        odd = sorted((walked ^ named) | (gates ^ set(members["gate"])))
        out.append(f"The walk of the clock trees and the name rules disagree on {len(odd)} cells, such as "
                   + ", ".join(literal(name) for name in odd[:5]) + ".\n")

    # what the flow changed in synthesis's cells
    scan_area = 0.0
    scan_resized = 0
    for name in members["scan"]:
        master = cells[name]
        twin = plain_twin(master, masters)
        if twin is None:
            raise TableError(f"{level}: scan flop {name} ({master}) has no plain twin in the library")
        scan_area += float(masters[master]["area_um2"]) - float(masters[twin]["area_um2"])
        if twin != synthesis[plain(name)]:
            scan_resized += 1
    grown = [0, 0.0]
    shrunk = [0, 0.0]
    for name in members["resized"]:
        change = float(masters[cells[name]]["area_um2"]) - float(masters[synthesis[plain(name)]]["area_um2"])
        side = grown if change >= 0 else shrunk
        side[0] += 1
        side[1] += change
    present = {plain(name) for name in cells}
    gone = collections.Counter()
    for name, master in synthesis.items():
        if name not in present:
            gone["buffer" if masters[master]["buffer"] == "1" else "other"] += 1
    rows = [
        ["flops swapped to scan flops", number(len(members["scan"])), f"{scan_area:+,.1f}"],
        ["scan flops at another drive than in synthesis", number(scan_resized), ""],
        ["logic sized up by repair", number(grown[0]), f"{grown[1]:+,.1f}"],
        ["logic sized down by repair", number(shrunk[0]), f"{shrunk[1]:+,.1f}"],
        ["synthesis buffers taken out", number(gone["buffer"]), ""],
        ["other synthesis cells replaced by repair", number(gone["other"]), ""],
    ]
    out.append(heading("Changes to the synthesized cells", "~"))
    out.append("The scan area is that of each scan flop less its plain twin at the same drive. "
               "Resized logic is counted against its master in the synthesized netlist.\n")
    out.append(table(["change", "cells", "area"], rows))
    return "\n".join(out), roles


def power_section(reports, build, masters_by_level):
    top = reports["spol"]
    chan = reports["chan"]
    figures = top["figures"]
    instances = read_tsv(build / "signoff" / "spol" / "power" / "instances.tsv")
    masters = masters_by_level["spol"]
    own = sram = 0.0
    partitions = 0
    for row in instances:
        info = masters.get(row["cell"])
        if info is None:
            raise TableError(f"power: {row['instance']} has the cell {row['cell']}, which no library holds")
        power = float(row["total_w"]) * 1e3
        if info["block"] == "1" and info["memory"] == "1":
            sram += power
        elif info["block"] == "1":
            partitions += 1
            if power != 0.0:
                raise TableError(f"power: partition {row['instance']} has {power} mW of its own in the table")
        else:
            own += power
    chan_power = chan["figures"]["power_mw"]
    counted = own + sram + partitions * chan_power
    if abs(counted - figures["power_mw"]) > POWER_TOLERANCE_MW:
        raise TableError(f"power: the top's cells, SRAMs and {partitions} partition runs add up to "
                         f"{counted:.3f} mW, sign-off reads {figures['power_mw']:.3f} mW")
    macros = sram + partitions * chan_power
    if abs(macros - figures["macro_power_mw"]) > POWER_TOLERANCE_MW:
        raise TableError(f"power: SRAMs and partition runs add up to {macros:.3f} mW, "
                         f"sign-off's macro_power_mw is {figures['macro_power_mw']:.3f} mW")
    groups = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                          "macro_power_mw", "pad_power_mw"))
    if abs(groups - figures["power_mw"]) > POWER_TOLERANCE_MW:
        raise TableError(f"power: the groups add up to {groups:.3f} mW against {figures['power_mw']:.3f} mW")
    notes = top["checks"]["power"]["notes"]
    items = {item["name"]: item["text"] for item in top["checks"]["power"]["items"]}
    if "total" not in items:
        raise TableError("power: the top's power check has no total item")

    chan_figures = chan["figures"]
    chan_workload = chan_figures["workload_ns"] / 1000
    top_workload = figures["workload_ns"] / 1000
    chan_instances = read_tsv(build / "signoff" / "chan" / "power" / "instances.tsv")
    chan_sram = sum(float(row["total_w"]) * 1e3 for row in chan_instances
                    if masters_by_level["chan"].get(row["cell"], {}).get("memory") == "1")
    top_share = sram_clock_share(build, "spol", instances, masters)
    chan_share = sram_clock_share(build, "chan", chan_instances, masters_by_level["chan"])
    out = [heading("Power", "-")]
    out.append(
        f"Sign-off gives the top ``power_mw`` {figures['power_mw']:.2f} mW ({items['total']}). It is the sum "
        f"of the top's own standard cells, {own:.2f} mW, its {sum(1 for row in instances if masters.get(row['cell'], {}).get('memory') == '1')} "
        f"SRAMs, {sram:.3f} mW, and {partitions} times the partition's ``power_mw`` of "
        f"{chan_power:.2f} mW from the partition's own sign-off run. The partitions carry no power in the "
        "top's instance table, and are counted instead as that figure, which comes from the partition's "
        f"own testbench workload of {chan_workload:,.0f} us and not from the top's of {top_workload:,.0f} us. "
        f"``macro_power_mw`` ({figures['macro_power_mw']:.2f} mW) is the SRAMs and the {partitions} partition runs "
        f"together, {partitions * chan_power:.2f} mW of it being the partitions, so the top's "
        f"``clock_power_mw`` ({figures['clock_power_mw']:.2f} mW), ``sequential_power_mw`` "
        f"({figures['sequential_power_mw']:.2f} mW) and ``combinational_power_mw`` "
        f"({figures['combinational_power_mw']:.2f} mW) are the top's own cells alone. Each partition run "
        f"includes its four SRAMs, {chan_sram:.2f} mW of the {chan_power:.2f} mW, and its clock power of "
        f"{chan_figures['clock_power_mw']:.2f} mW.\n")
    out.append(f"The top's SRAM clock pins toggle at {100 * top_share:.1f}% of the rate of ``clk`` on the top's "
               f"workload, against {100 * chan_share:.1f}% for the partition's on its own, which is why the "
               "top's SRAMs weigh so little.\n")
    out.append("Sign-off's notes on the top's power check: " + "; ".join(f"\"{note}\"" for note in notes) + ".\n")
    return "\n".join(out)


def sram_clock_share(build, level, instances, masters):
    path = build / "signoff" / level / "activity" / "activity.tcl"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    rates = {}
    for match in re.finditer(r'^set "::so::activity\((.+?)\)" \{(\S+) (\S+)\}', path.read_text(), re.M):
        rates[plain(match.group(1))] = float(match.group(2))
    if not rates.get("clk"):
        raise TableError(f"{path} gives no activity of clk")
    shares = []
    for row in instances:
        if masters.get(row["cell"], {}).get("memory") != "1":
            continue
        pins = [rate for name, rate in rates.items() if name.startswith(row["instance"] + ".")
                and name.endswith("_CLK") and not name.endswith("BIST_CLK")]
        if not pins:
            raise TableError(f"{path} gives no activity of the clock pins of {row['instance']}")
        shares.extend(rate / rates["clk"] for rate in pins)
    return statistics.fmean(shares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--tables", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--chan-run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=["chan", "spol"])
    args = parser.parse_args()
    runs = {"chan": args.chan_run, "spol": args.run}

    sections = []
    reports = {}
    masters_by_level = {}
    summaries = {}
    role_tables = {}
    hashes = {}
    for level in args.levels:
        report_path = args.build / "signoff" / level / "report.json"
        if not report_path.is_file():
            raise TableError(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        reports[level] = report
        def_path = args.build / level / "6_final.def"
        components, lengths, uses = read_def(def_path)
        digest = sha256(def_path)
        if digest != report.get("inputs", {}).get(f"build/{level}/6_final.def"):
            raise TableError(f"{report_path} was not made from {def_path}")
        hashes[level] = digest

        masters = {row["master"]: row for row in read_tsv(args.tables / f"{level}_masters.tsv")}
        masters_by_level[level] = masters
        cells = {row["instance"]: row["master"] for row in read_tsv(args.tables / f"{level}_cells.tsv")}
        tree = Tree(read_tsv(args.tables / f"{level}_tree_signoff.tsv"))
        flow_tree = Tree(read_tsv(args.tables / f"{level}_tree_flow.tsv"))
        if components != cells:
            raise TableError(f"{level}: the DEF and the database hold different instances")

        # the DEF reading against sign-off's wire length by layer
        layers = [key[len("wire_length_"):-len("_um")] for key in report["figures"]
                  if re.match(r"^wire_length_\w+_um$", key)]
        if not layers:
            raise TableError(f"{level}: sign-off gives no wire length by layer")
        signal = collections.Counter()
        for name, layer_lengths in lengths.items():
            if uses[name] not in ("POWER", "GROUND"):
                signal.update(layer_lengths)
        for layer in layers:
            if abs(signal[layer] - report["figures"][f"wire_length_{layer}_um"]) > 1.0:
                raise TableError(f"{level}: {layer} carries {signal[layer]:.1f} um of signal wire in the DEF, "
                                 f"sign-off reads {report['figures'][f'wire_length_{layer}_um']:.1f} um")
        layers = [layer for layer in layers if report["figures"][f"wire_length_{layer}_um"] > 0]

        synthesis = read_synthesis(args.build / level / "1_synth.v", masters)
        clocks, summary = clock_sections(level, tree, flow_tree, lengths, layers, report)
        roles, role_counts = role_section(level, cells, masters, synthesis, report, tree)
        summaries[level] = summary
        role_tables[level] = role_counts
        sections.append(heading(f"{LEVEL_TITLES[level]}, {runs[level]}", "-") + "\n" + clocks + "\n\n" + roles)

    if set(args.levels) >= {"chan", "spol"}:
        sections.append(power_section(reports, args.build, masters_by_level))

    # figures of both levels side by side
    rows = []
    figures = [
        ("registers on ``clk``", lambda s, r: number(s[("clk", "register")][0])),
        ("mean arrival at them, ns", lambda s, r: f"{s[('clk', 'register')][2]:.3f}"),
        ("skew between them, ns", lambda s, r: f"{s[('clk', 'register')][3] - s[('clk', 'register')][1]:.3f}"),
        ("most stages from ``clk`` to a register", lambda s, r: s["stages"]),
        ("clock tree buffers and inverters", lambda s, r: number(r["clkbuf"][0])),
        ("routed wire of ``clk``, um", lambda s, r: number(s[("wire", "clk")])),
        ("hold buffers", lambda s, r: number(r["hold"][0])),
        ("setup, slew and fanout repair cells", lambda s, r: number(sum(r[role][0] for role in
                                                                     ("rebuffer", "remap", "load_slew", "fanout", "max_cap")))),
        ("cell area, um2", lambda s, r: number(sum(value[1] for role, value in r.items()
                                                  if role not in ("fill", "decap", "tap", "sram", "partition")))),
    ]
    for label, value in figures:
        rows.append([label, *(value(summaries[level], role_tables[level]) for level in args.levels)])
    overview = heading("Summary", "-") + "\n" + table(["figure", *(f"{level}, {runs[level]}" for level in args.levels)], rows)

    title = f"Clock trees and cells by role, {' and '.join(runs[level] for level in args.levels)}"
    intro = (
        f"Written by ``{GENERATOR}`` with ``make clock-tables RUN={args.run} CHAN_RUN={args.chan_run}`` "
        f"from the routed layouts of {' and '.join(runs[level] for level in args.levels)} and their sign-off "
        "reports. The timing session of each level loads its final database, reads its constraints in the "
        "functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so "
        "every delay below is at the slow corner with the routed parasitics and the 5% derate, and the "
        "registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow "
        "SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal "
        "wire on every layer agrees with sign-off's figures within 1 um. "
        "The DEFs are those that the sign-off reports name (SHA-256 "
        + ", ".join(f"``{level}`` {hashes[level][:12]}" for level in args.levels) + ").\n"
    )
    args.out.write_text("\n".join([title, "=" * len(title), "", intro, overview, *sections, NOT_COVERED]).rstrip()
                        + "\n")
    print(f"clock tables: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, KeyError, ValueError) as error:
        print(f"clock tables: FAIL {error}", file=sys.stderr)
        sys.exit(1)
