#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

SOLVER = "z3"
WORDS = 64
FROZEN_LAYERS = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


# liberty

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = {"kind": token, "name": " ".join(arguments), "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 2 if after == ";" else close + 1
            continue
        if following == ":":
            end = position + 2
            words = []
            while end < len(tokens) and tokens[end] not in (";", "}"):
                words.append(tokens[end])
                end += 1
            stack[-1]["attrs"][token] = " ".join(word.strip('"') for word in words)
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        position += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.state = None


def read_liberty(path):
    with open(path) as handle:
        root = liberty_groups(handle.read())
    cells = {}
    for library in root["groups"]:
        for group in library["groups"]:
            if group["kind"] != "cell":
                continue
            cell = Cell(group["name"])
            for item in group["groups"]:
                if item["kind"] == "pin":
                    direction = item["attrs"].get("direction")
                    if direction == "input":
                        cell.inputs.append(item["name"])
                        if item["attrs"].get("clock") == "true" or "clock_gate_clock_pin" in item["attrs"]:
                            cell.clock_pins.add(item["name"])
                    elif direction == "output":
                        cell.outputs[item["name"]] = item["attrs"].get("function") or item["attrs"].get("state_function")
                elif item["kind"] in ("ff", "latch"):
                    cell.state = dict(item["attrs"], kind=item["kind"])
                elif item["kind"] == "statetable":
                    cell.state = {"kind": "clock_gate"}
            cells[cell.name] = cell
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^()&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!",):
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return disjunction()


def verilog_expression(node, pins):
    kind = node[0]
    if kind == "pin":
        return pins[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return "~" + verilog_expression(node[1], pins)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + verilog_expression(node[1], pins) + " " + operator + " " + verilog_expression(node[2], pins) + ")"


def read_lef_pins(paths):
    directions = {}
    sizes = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, sizes


# netlist

def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:;,.#=]", text)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                self.take()
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "wire", "inout"):
                span = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take()
                    low = int(self.take())
                    self.take()
                    span = (high, low)
                while True:
                    name = plain(self.take())
                    if span:
                        self.widths[name] = span
                    if word != "wire":
                        self.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take()
                right = self.expression()
                self.take()
                self.assigns.extend(zip(left, right))
            elif word == "endmodule":
                pass
            else:
                cell = word
                if self.peek() == "#":
                    raise SystemExit("eco_change: parameters on an instance are not read")
                name = plain(self.take())
                self.take()
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take()
                    pin = self.take()
                    self.take()
                    bits = self.expression() if self.peek() != ")" else []
                    self.take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.take()
                self.take()
                self.instances[name] = (cell, pins)

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = plain(token)
        if self.position < len(self.tokens) and self.peek() == "[" and not token.startswith("\\"):
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take()
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take()
            return [f"{name}[{high}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    yield f"{name}[{bit}]"
            else:
                yield name


# registers go by name, with the reset value taken out: a register that resets to 1
# is built as a clearing flop that holds its complement

REGISTER = re.compile(r"^(.*\$_[A-Z]+_[PN][PN])([01])(.*)$")


def register_key(name, turned=()):
    match = REGISTER.match(name)
    if not match:
        return name, 0
    return match.group(1) + "R" + match.group(3), int(match.group(2)) ^ (name in turned)


class Graph:
    """And-inverter graph with XOR nodes, hashed, shared by both netlists."""

    def __init__(self):
        self.nodes = [("const",)]
        self.table = {}

    def leaf(self, key):
        entry = ("leaf", key)
        if entry not in self.table:
            self.table[entry] = 2 * len(self.nodes)
            self.nodes.append(entry)
        return self.table[entry]

    def node(self, kind, left, right):
        entry = (kind, min(left, right), max(left, right))
        if entry not in self.table:
            self.table[entry] = 2 * len(self.nodes)
            self.nodes.append(entry)
        return self.table[entry]

    def conjunction(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        return self.node("and", left, right)

    def exclusive(self, left, right):
        flip = (left ^ right) & 1
        left &= ~1
        right &= ~1
        if left == right:
            return flip
        if left == 0:
            return right ^ flip
        if right == 0:
            return left ^ flip
        return self.node("xor", left, right) ^ flip

    def simulate(self, seed):
        """Values of every node on random leaves, 64 patterns a word; input bits are drawn at
        several densities, so that wide decodes also see their rare values."""
        generator = numpy.random.default_rng(seed)
        densities = numpy.array([0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97])[numpy.arange(WORDS) % 7]
        values = numpy.zeros((len(self.nodes), WORDS), dtype=numpy.uint64)
        for index, node in enumerate(self.nodes):
            if node[0] == "leaf":
                bits = generator.random((WORDS, 64)) < densities[:, None]
                values[index] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
            elif node[0] in ("and", "xor"):
                left = values[node[1] >> 1] ^ numpy.uint64(0xFFFFFFFFFFFFFFFF * (node[1] & 1))
                right = values[node[2] >> 1] ^ numpy.uint64(0xFFFFFFFFFFFFFFFF * (node[2] & 1))
                values[index] = left & right if node[0] == "and" else left ^ right
        return values

    def build(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.build(node[1], pins) ^ 1
        left = self.build(node[1], pins)
        right = self.build(node[2], pins)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.conjunction(left ^ 1, right ^ 1) ^ 1
        return self.exclusive(left, right)


class Design:
    def __init__(self, path, cells, macro_pins, held, skip, graph, turned=()):
        self.turned = set(turned)
        self.netlist = Netlist(path)
        self.cells = cells
        self.macro_pins = macro_pins
        self.held = held
        self.skip = skip
        self.graph = graph
        self.lits = {}
        self.drivers = {}
        self.functions = {}
        for left, right in self.netlist.assigns:
            self.drivers[left] = ("assign", right)
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = cells.get(cell_name)
            if self.skipped(name, cell):
                continue
            if cell is None:
                for pin, net in pins.items():
                    if self.direction(cell_name, pin) == "output":
                        self.drivers[net] = ("free", f"out:{name}/{pin}")
                continue
            for pin in cell.outputs:
                if pin in pins:
                    self.drivers[pins[pin]] = ("state" if cell.state else "gate", name, pin)

    def skipped(self, name, cell):
        # spare registers stay out of the comparison; spare gates count once they drive a net
        return self.skip(name) and (cell is None or cell.state is not None)

    def direction(self, cell_name, pin):
        directions = self.macro_pins.get(cell_name, {})
        return directions.get(pin) or directions.get(pin.split("[")[0])

    def parsed(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.cells[cell_name].outputs[pin])
        return self.functions[key]

    def lit(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.lits:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if current.startswith("1'b"):
                self.lits[current] = int(current[3])
            elif driver is None:
                if current in self.held:
                    self.lits[current] = self.held[current]
                elif self.netlist.ports.get(current.split("[")[0]) == "input":
                    self.lits[current] = self.graph.leaf("port:" + current)
                else:
                    self.lits[current] = 0
            elif driver[0] == "free":
                self.lits[current] = self.graph.leaf(driver[1])
            elif driver[0] == "assign":
                if driver[1] not in self.lits:
                    stack.append(driver[1])
                    continue
                self.lits[current] = self.lits[driver[1]]
            elif driver[0] == "state":
                name, pin = driver[1], driver[2]
                cell_name = self.netlist.instances[name][0]
                cell = self.cells[cell_name]
                if cell.state["kind"] == "ff":
                    key, polarity = register_key(name, self.turned)
                    stored = self.graph.leaf("reg:" + key) ^ polarity
                    function = cell.outputs[pin] or "IQ"
                    self.lits[current] = stored ^ 1 if "IQN" in function else stored
                else:
                    self.lits[current] = self.graph.leaf(f"out:{name}/{pin}")
            else:
                name, pin = driver[1], driver[2]
                cell_name, pins = self.netlist.instances[name]
                cell = self.cells[cell_name]
                missing = [pins[input_pin] for input_pin in cell.inputs
                           if input_pin in pins and pins[input_pin] not in self.lits]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {input_pin: self.lits[pins[input_pin]] if input_pin in pins else 0
                          for input_pin in cell.inputs}
                self.lits[current] = self.graph.build(self.parsed(cell_name, pin), inputs)
            stack.pop()
        return self.lits[net]

    def points(self):
        """Next state, reset and reset value of every register, other sequential and macro inputs, outputs."""
        points = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if self.skipped(name, cell):
                continue
            if cell is None:
                for pin, net in pins.items():
                    if self.direction(cell_name, pin) == "input" and "clk" not in pin.lower():
                        points[f"{name}/{pin}"] = self.lit(net)
                continue
            if not cell.state:
                continue
            if cell.state["kind"] == "ff":
                key, polarity = register_key(name, self.turned)
                inputs = {pin: self.lit(pins[pin]) if pin in pins else 0 for pin in cell.inputs}
                points[key + "/next"] = self.graph.build(parse_function(cell.state["next_state"]), inputs) ^ polarity
                for attribute in ("clear", "preset"):
                    if attribute in cell.state:
                        points[key + "/" + attribute] = self.graph.build(parse_function(cell.state[attribute]), inputs)
                points[key + "/reset_value"] = polarity
            else:
                for pin in cell.inputs:
                    if pin not in cell.clock_pins and pin in pins and pin not in ("CLK", "GATE_N"):
                        points[f"{name}/{pin}"] = self.lit(pins[pin])
        for port in self.netlist.port_bits("output"):
            if not port.startswith("scan_out"):
                points["port:" + port] = self.lit(port)
        return points


def prove(graph, pairs, folder, seconds, budget):
    """Each pair of literals 'equal', 'differs' or 'undecided', by the SMT solver within its time-outs."""
    verdicts = {}
    open_pairs = []
    for key, left, right in pairs:
        if left == right:
            verdicts[key] = "equal"
        elif left == right ^ 1 or (left | 1) == 1 and (right | 1) == 1:
            verdicts[key] = "differs"
        else:
            open_pairs.append((key, left, right))
    if not open_pairs:
        return verdicts
    needed = set()
    stack = [lit >> 1 for _, left, right in open_pairs for lit in (left, right)]
    while stack:
        index = stack.pop()
        if index in needed:
            continue
        needed.add(index)
        node = graph.nodes[index]
        if node[0] in ("and", "xor"):
            stack.extend((node[1] >> 1, node[2] >> 1))

    def term(lit):
        name = "false" if lit >> 1 == 0 else f"n{lit >> 1}"
        return f"(not {name})" if lit & 1 else name

    path = f"{folder}/proof.smt2"
    with open(path, "w") as script:
        script.write(f"(set-option :timeout {seconds * 1000})\n")
        for index in sorted(needed):
            node = graph.nodes[index]
            if node[0] == "leaf":
                script.write(f"(declare-const n{index} Bool)\n")
            elif node[0] == "and":
                script.write(f"(define-fun n{index} () Bool (and {term(node[1])} {term(node[2])}))\n")
            elif node[0] == "xor":
                script.write(f"(define-fun n{index} () Bool (xor {term(node[1])} {term(node[2])}))\n")
        for _, left, right in open_pairs:
            script.write(f"(push)\n(assert (xor {term(left)} {term(right)}))\n(check-sat)\n(pop)\n")
    try:
        result = subprocess.run([SOLVER, "-smt2", path], capture_output=True, text=True, timeout=budget)
        output = result.stdout
    except subprocess.TimeoutExpired as stopped:
        output = stopped.stdout.decode() if isinstance(stopped.stdout, bytes) else (stopped.stdout or "")
    answers = [line.strip() for line in output.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    for position, (key, _, _) in enumerate(open_pairs):
        answer = answers[position] if position < len(answers) else "unknown"
        verdicts[key] = {"unsat": "equal", "sat": "differs"}.get(answer, "undecided")
    return verdicts


def load(args, graph):
    cells = read_liberty(args.liberty)
    macro_pins, _ = read_lef_pins(args.lef)
    held = {name: 0 for name in args.hold}
    skip = re.compile(args.skip).match if args.skip else (lambda name: False)
    # registers that an earlier change left holding the complement of what their name says
    turned = []
    if getattr(args, "plan", None):
        with open(args.plan) as handle:
            turned = [item["register"] for item in json.load(handle)["registers"] if item["flip"]]
    base = Design(args.base, cells, macro_pins, held, skip, graph, turned)
    new = Design(args.new, cells, macro_pins, held, skip, graph)
    return base, new


def compare(base, new, args):
    """Points that differ. Simulation finds them; the solver proves the points in the scope
    that simulation leaves equal. The rest rests on simulation until the equivalence check."""
    base_points = base.points()
    new_points = new.points()
    values = base.graph.simulate(args.seed)
    ones = numpy.uint64(0xFFFFFFFFFFFFFFFF)

    def simulated(lit):
        return values[lit >> 1] ^ (ones if lit & 1 else numpy.uint64(0))

    scope = re.compile(args.scope)
    changed = []
    pairs = []
    structure = simulation = 0
    for key in sorted(set(base_points) | set(new_points)):
        if key not in base_points or key not in new_points:
            changed.append((key, "only in " + ("the patched netlist" if key in new_points else "the base")))
            continue
        left, right = base_points[key], new_points[key]
        if left == right:
            structure += 1
        elif not numpy.array_equal(simulated(left), simulated(right)):
            changed.append((key, "differs"))
        elif scope.match(key):
            pairs.append((key, left, right))
        else:
            simulation += 1
    started = time.time()
    verdicts = prove(base.graph, pairs, args.folder, args.seconds, args.budget)
    changed += [(key, verdict) for key, verdict in sorted(verdicts.items()) if verdict != "equal"]
    print(f"eco_change: {len(base_points)} points, {structure} equal in structure, "
          f"{len(pairs)} in {args.scope} sent to the solver ({time.time() - started:.0f} s), "
          f"{simulation} equal in simulation only, {len(changed)} not equal")
    return changed


# the difference of each changed register as a module of base nets

def cone(design, start, stop):
    """Nets between start and the nets at which stop() holds, in evaluation order."""
    order = []
    seen = set()
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if net != start and stop(net) or driver is None or driver[0] in ("free", "state") or net.startswith("1'b"):
            continue
        stack.append((net, True))
        if driver[0] == "assign":
            stack.append((driver[1], False))
            continue
        cell_name, pins = design.netlist.instances[driver[1]]
        for pin in design.cells[cell_name].inputs:
            if pin in pins:
                stack.append((pins[pin], False))
    return order


def find(args):
    graph = Graph()
    base, new = load(args, graph)
    changed = compare(base, new, args)
    with open(f"{args.folder}/points.rpt", "w") as report:
        for key, reason in changed:
            report.write(f"{key}\t{reason}\n")
    registers = sorted({key.rsplit("/", 1)[0] for key, reason in changed
                        if reason == "differs" and key.rsplit("/", 1)[-1] in ("next", "reset_value")})
    problems = [f"{key}: {reason}" for key, reason in changed
                if reason != "differs" or key.rsplit("/", 1)[-1] not in ("next", "reset_value")]
    if problems:
        sys.exit("eco_change: only the next state and reset value of a register are patched here:\n  "
                 + "\n  ".join(problems))
    if not registers:
        sys.exit("eco_change: the netlists do not differ")

    names = {register_key(name)[0]: name for name in base.netlist.instances}
    new_names = {register_key(name)[0]: name for name in new.netlist.instances}
    leaves = {}
    lines = []
    forms = {"difference": [], "direct": []}
    plan = []

    # base nets by literal, those next to the changed registers first
    known = defaultdict(list)
    nearby = [net for register in registers
              for net in cone(base, base.netlist.instances[names[register]][1]["D"], lambda net: False)]
    for net in dict.fromkeys(nearby + sorted(base.drivers)):
        if not net.startswith("1'b"):
            known[base.lit(net)].append(net)
    fanout = defaultdict(int)
    for name, (cell_name, pins) in base.netlist.instances.items():
        outputs = base.cells[cell_name].outputs if cell_name in base.cells else {}
        for pin, net in pins.items():
            if pin not in outputs and base.direction(cell_name, pin) != "output":
                fanout[net] += 1

    # Of the nets that carry a value, in either polarity, the one with the fewest
    # readers is taken, to keep within the library's fanout limit.
    def best(lit):
        choices = [(net, False) for net in known.get(lit, [])] + [(net, True) for net in known.get(lit ^ 1, [])]
        if not choices:
            return None
        return min(choices, key=lambda choice: fanout[choice[0]])

    # and by simulated value, each such twin proved before it is taken
    values = graph.simulate(args.seed)
    ones = numpy.uint64(0xFFFFFFFFFFFFFFFF)
    # Rare values, such as a register's write decode, look constant in simulation, so
    # the nets of the changed registers' own cones are tried for those as well.
    by_value = defaultdict(list)
    near = set(nearby)
    for lit, nets in known.items():
        word = values[lit >> 1] ^ (ones if lit & 1 else numpy.uint64(0))
        if word.any() and (~word).any() or near.intersection(nets):
            by_value[word.tobytes()].append(lit)
    twins = {}

    def twin(net):
        lit = new.lit(net)
        if lit in (0, 1):
            return f"1'b{lit}"
        if lit not in twins:
            twins[lit] = None
            twins[lit] = best(lit)
            if twins[lit] is None:
                word = values[lit >> 1] ^ (ones if lit & 1 else numpy.uint64(0))
                candidates = [(inverted, other) for inverted, key in ((False, word.tobytes()), (True, (~word).tobytes()))
                              for other in by_value.get(key, [])[:8]]
                for inverted, other in candidates:
                    if prove(graph, [("twin", lit ^ inverted, other)], args.folder,
                             args.seconds, args.seconds + 10)["twin"] == "equal":
                        found, turned = best(other)
                        twins[lit] = (found, turned ^ inverted)
                        break
        if twins[lit] is None:
            return None
        found, inverted = twins[lit]
        return ("~" if inverted else "") + leaf_name(found)

    def leaf_name(net):
        if net not in leaves:
            leaves[net] = f"leaf_{len(leaves)}"
        return leaves[net]

    def module_cone(design, prefix, start, stop, operand_of):
        wires = {}

        def operand(net):
            return wires[net] if net in wires else operand_of(net)

        for net in cone(design, start, stop):
            wire = f"{prefix}_{len(wires)}"
            driver = design.drivers[net]
            if driver[0] == "assign":
                expression = operand(driver[1])
            else:
                cell_name, pins = design.netlist.instances[driver[1]]
                operands = {pin: operand(pins[pin]) if pin in pins else "1'b0" for pin in design.cells[cell_name].inputs}
                expression = verilog_expression(design.parsed(cell_name, driver[2]), operands)
            lines.append(f"  wire {wire} = {expression};")
            wires[net] = wire
        return operand(start)

    def new_operand(net):
        found = twin(net)
        if found is None:
            raise SystemExit(f"eco_change: {net} of the patched netlist has no twin in the base")
        return found

    for index, register in enumerate(registers):
        base_name = names[register]
        new_name = new_names[register]
        base_polarity = register_key(base_name)[1]
        new_polarity = register_key(new_name)[1]
        base_pins = base.netlist.instances[base_name][1]
        new_pins = new.netlist.instances[new_name][1]
        new_side = module_cone(new, f"new{index}", new_pins["D"], lambda net: twin(net) is not None, new_operand)
        stops = set(leaves)
        base_side = module_cone(base, f"old{index}", base_pins["D"], lambda net: net in stops, leaf_name)
        # in stored values: the old net and its cone in the base's polarity, the new
        # cone in the patched one, which the register takes on
        flip = base_polarity ^ new_polarity
        forms["difference"].append(f"  assign d_{index} = old_{index} ^ {new_side} ^ {base_side};")
        forms["direct"].append(f"  assign d_{index} = {new_side};")
        plan.append({"register": base_name, "old_d": base_pins["D"], "port": f"old_{index}",
                     "output": f"d_{index}", "flip": bool(flip), "q": base_pins.get("Q")})
        print(f"eco_change: {base_name} takes a new next state beside {base_pins['D']}"
              + (", and holds its complement from now on" if flip else ""))

    # Two forms go to synthesis: the old next state combined with the difference, which
    # keeps the old logic in use, and the new next state alone, which leaves the old
    # logic without a reader. The stage takes the one with fewer cells.
    inputs = list(leaves.values()) + [item["port"] for item in plan]
    outputs = [item["output"] for item in plan]
    for form, assigns in forms.items():
        os.makedirs(f"{args.folder}/{form}", exist_ok=True)
        kept = [line for line in lines if form == "difference" or " new" in line[:12]]
        with open(f"{args.folder}/{form}/{args.top}.v", "w") as module:
            module.write(f"module {args.top} ({', '.join(inputs + outputs)});\n")
            module.writelines(f"  input {name};\n" for name in inputs)
            module.writelines(f"  output {name};\n" for name in outputs)
            module.write("\n".join(kept + assigns) + "\nendmodule\n")
    with open(f"{args.folder}/{args.top}.json", "w") as handle:
        json.dump({"registers": plan, "leaves": {port: net for net, port in leaves.items()}}, handle, indent=1)


def verify(args):
    graph = Graph()
    base, new = load(args, graph)
    changed = compare(base, new, args)
    for key, reason in changed:
        print(f"eco_change: FAIL {key} {reason}")
    if changed:
        sys.exit(f"eco_change: {len(changed)} points of {args.base} do not match {args.new}")
    print(f"eco_change: every register, macro input and output of {args.base} matches {args.new}, "
          f"proved in {args.scope} and in structure, by simulation elsewhere")


# spares

def read_def_components(path):
    components = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return components


def dont_use(args):
    cells = read_liberty(args.liberty)
    keep = set(args.masters)
    print(" ".join(sorted(name for name in cells if name not in keep)))


def assign(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    cells = read_liberty(args.liberty)
    _, sizes = read_lef_pins(args.lef)
    candidates = sorted((len(Netlist(path).instances), position, path) for position, path in enumerate(args.patch))
    patch = Netlist(candidates[0][2])
    print(f"eco_change: {candidates[0][2]} is taken, with {candidates[0][0]} cells against "
          + ", ".join(f"{count} in {path}" for count, _, path in candidates[1:]))
    base = Netlist(args.base)
    components = read_def_components(args.def_file)
    spare = re.compile(args.spares)

    def center(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # a spare is free while its output drives nothing
    loads = defaultdict(int)
    drivers = {}
    for name, (cell_name, pins) in base.instances.items():
        cell = cells.get(cell_name)
        for pin, net in pins.items():
            if cell and pin in cell.outputs:
                drivers[net] = name
            else:
                loads[net] += 1
    free = defaultdict(list)
    for name, (cell_name, pins) in base.instances.items():
        cell = cells.get(cell_name)
        if not spare.match(name) or cell is None or cell.state or not cell.outputs or not cell.inputs:
            continue
        output = next(iter(cell.outputs))
        if output in pins and loads[pins[output]] > 0:
            continue
        free[cell_name].append(name)

    # module ports and wires onto base nets and new nets
    registers = {item["output"]: item for item in plan["registers"]}
    old_ports = {item["port"]: item["old_d"] for item in plan["registers"]}
    net_of = {}
    for port, net in plan["leaves"].items():
        net_of[port] = net
    net_of.update(old_ports)
    new_nets = []

    def base_net(net):
        if net in net_of:
            return net_of[net]
        if net.startswith("1'b"):
            raise SystemExit(f"eco_change: the patch needs the constant {net}, which no spare provides here")
        name = f"eco_net_{len(new_nets)}"
        new_nets.append(name)
        net_of[net] = name
        return name

    flop_d = {}
    for left, right in patch.assigns:
        if left in registers:
            flop_d[left] = base_net(right)
    gates = []
    for name, (cell_name, pins) in sorted(patch.instances.items()):
        if cell_name not in free:
            raise SystemExit(f"eco_change: the patch uses {cell_name}, which is no free spare master")
        connections = {}
        for pin, net in pins.items():
            if net in registers and pin in cells[cell_name].outputs:
                flop_d[net] = base_net(net)
                connections[pin] = net_of[net]
            else:
                connections[pin] = base_net(net)
        gates.append({"name": name, "master": cell_name, "pins": connections})

    # a base net that would pass the library's fanout limit feeds the patch through a spare buffer
    with open(args.liberty) as handle:
        limit = int(float(re.search(r"default_max_fanout\s*:\s*([\d.]+)", handle.read()).group(1)))
    added = defaultdict(int)
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin not in cells[gate["master"]].outputs and net not in new_nets:
                added[net] += 1
    for net, count in sorted(added.items()):
        if loads[net] + count <= limit:
            continue
        if loads[net] + 1 > limit:
            raise SystemExit(f"eco_change: {net} has {loads[net]} readers, and the patch adds {count} over the limit of {limit}")
        buffered = f"eco_net_{len(new_nets)}"
        new_nets.append(buffered)
        for gate in gates:
            for pin, other in gate["pins"].items():
                if other == net and pin not in cells[gate["master"]].outputs:
                    gate["pins"][pin] = buffered
        gates.append({"name": f"buffer_{net}", "master": args.buffer, "pins": {"A": net, "X": buffered}})

    # a register whose stored polarity turns gets an inverter from its raw output
    # back to the net that its readers take; its scan successor moves to the raw output
    edits = []
    for item in plan["registers"]:
        register = item["register"]
        d_net = flop_d.get(item["output"])
        if d_net is None:
            raise SystemExit(f"eco_change: the patch leaves {item['output']} undriven")
        edits.append(("connect", register, "D", d_net))
        if item["flip"]:
            raw = f"eco_net_{len(new_nets)}"
            new_nets.append(raw)
            edits.append(("connect", register, "Q", raw))
            gates.append({"name": f"flip_{register}", "master": args.inverter,
                          "pins": {"A": raw, "Y": item["q"]}})
            for name, (cell_name, pins) in base.instances.items():
                if pins.get("SCD") == item["q"]:
                    edits.append(("connect", name, "SCD", raw))

    # each gate to the nearest free spare of its master, by the pins it meets
    places = {}
    for net in set(net_of.values()) | {item["q"] for item in plan["registers"]}:
        points = []
        for name, (cell_name, pins) in base.instances.items():
            if net in pins.values() and name in components:
                points.append(center(name))
        if points:
            places[net] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for edit in edits:
        places.setdefault(edit[3], center(edit[1]))
    used = []
    positions = {}
    for _ in range(2):
        for gate in gates:
            points = [places[net] for net in gate["pins"].values() if net in places]
            points += [positions[other["name"]] for other in gates
                       if other["name"] in positions and other is not gate
                       and set(other["pins"].values()) & set(gate["pins"].values())]
            if points:
                positions[gate["name"]] = (sum(x for x, _ in points) / len(points),
                                           sum(y for _, y in points) / len(points))
    for gate in sorted(gates, key=lambda gate: -len(gate["pins"])):
        target = positions.get(gate["name"])
        if target is None:
            raise SystemExit(f"eco_change: no place for {gate['name']}")
        choices = free[gate["master"]]
        if not choices:
            raise SystemExit(f"eco_change: no free spare {gate['master']} is left")
        best = min(choices, key=lambda name: (center(name)[0] - target[0]) ** 2 + (center(name)[1] - target[1]) ** 2)
        choices.remove(best)
        gate["spare"] = best
        x, y = center(best)
        gate["distance"] = ((x - target[0]) ** 2 + (y - target[1]) ** 2) ** 0.5
        for pin, net in gate["pins"].items():
            edits.append(("connect", best, pin, net))
        used.append(gate)

    with open(args.edits, "w") as handle:
        for net in new_nets:
            handle.write(f"create\t{net}\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    with open(args.spares_out, "w") as handle:
        for gate in used:
            master, x, y = components[gate["spare"]]
            handle.write(f"{gate['spare']}\t{master}\t{x:.2f}\t{y:.2f}\t{gate['distance']:.1f}\n")
    print(f"eco_change: {len(used)} spares, {len(new_nets)} new nets, {len(edits)} pin edits")


# frozen layers

def via_layers(lef_paths, def_path):
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            via = None
            for line in handle:
                # LEF keywords are not case sensitive, and the kit's technology LEF writes "Via"
                words = line.split()
                keyword = words[0].upper() if words else ""
                if len(words) >= 2 and keyword == "VIA":
                    via = words[1]
                    layers[via] = set()
                elif via and keyword == "LAYER":
                    layers[via].add(words[1])
                elif via and keyword == "END" and words[1:2] == [via]:
                    via = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS"):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.lstrip().startswith("-"):
                words = line.split()
                found = set()
                if "LAYERS" in words:
                    start = words.index("LAYERS")
                    found.update(words[start + 1:start + 4])
                found.update(words[index + 1] for index, word in enumerate(words) if word == "RECT")
                layers[words[1]] = found
    return layers


def statement_shapes(words, frozen, vias):
    """Segments, vias and patches of one routing statement that touch a frozen layer."""
    layer = words[0]
    position = 1
    width = ""
    if position < len(words) and words[position].isdigit():
        width = words[position]
        position += 1
    shapes = []
    last = None
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer in frozen and (x, y) != last:
                if y == last[1]:
                    shapes.append(("segment", layer, width, "x", y, min(x, last[0]), max(x, last[0])))
                else:
                    shapes.append(("segment", layer, width, "y", x, min(y, last[1]), max(y, last[1])))
            last = (x, y)
            position = close + 1
        elif word == "RECT":
            close = words.index(")", position)
            if layer in frozen:
                shapes.append(("patch", layer, last, tuple(words[position + 2:close])))
            position = close + 1
        elif word in vias:
            if vias[word] & frozen:
                shapes.append(("via", word, last))
            position += 1
        elif word in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
            position += 2
        else:
            position += 1
    return shapes


def merged(shapes):
    """Segments on one line of one layer joined where they meet, so that a segment that
    the router splits at a new branch reads as before."""
    lines = defaultdict(list)
    others = set()
    for shape in shapes:
        if shape[0] == "segment":
            lines[shape[1:5]].append((shape[5], shape[6]))
        else:
            others.add(shape)
    for key, spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
                continue
            others.add(("segment",) + key + (start, end))
            start, end = low, high
        others.add(("segment",) + key + (start, end))
    return others


def def_shapes(path, frozen, vias):
    """Wire shapes of each net on the frozen layers, and its vias that reach one."""
    shapes = defaultdict(list)
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            text.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(text).split()
            text = []
            if not words or words[0] != "-":
                continue
            net = section[0] + " " + words[1].replace("\\", "")
            statement = None
            position = 2
            while position < len(words):
                word = words[position]
                if word == "+" and position + 1 < len(words) and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
                    position += 3
                    continue
                if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "+", ";"):
                    if statement:
                        shapes[net].extend(statement_shapes(statement, frozen, vias))
                    statement = [] if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD") else None
                elif statement is not None:
                    statement.append(word)
                position += 1
            if statement:
                shapes[net].extend(statement_shapes(statement, frozen, vias))
    return {net: merged(items) for net, items in shapes.items() if items}


def frozen_check(args):
    frozen = set(args.layers)
    vias = via_layers(args.lef, args.base_def)
    base = def_shapes(args.base_def, frozen, vias)
    changed = def_shapes(args.def_file, frozen, vias)
    count = sum(len(items) for items in base.values())
    if not count:
        sys.exit(f"eco_change: no shape on {' '.join(args.layers)} read from {args.base_def}")
    failed = [net for net in sorted(set(base) | set(changed)) if base.get(net, set()) != changed.get(net, set())]
    for net in failed:
        lost = len(base.get(net, set()) - changed.get(net, set()))
        gained = len(changed.get(net, set()) - base.get(net, set()))
        print(f"eco_change: FAIL {net}: {lost} shapes on frozen layers gone, {gained} new")
    if failed:
        sys.exit(f"eco_change: {len(failed)} nets changed on {', '.join(args.layers)}")
    print(f"eco_change: {count} shapes of {len(base)} nets on {', '.join(args.layers)} are as in the base")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def netlist_options(command):
        command.add_argument("--liberty", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--base", required=True)
        command.add_argument("--new", required=True)
        command.add_argument("--folder", required=True)
        command.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"])
        command.add_argument("--skip", default=r"spare_")
        command.add_argument("--scope", default=r"u_regs\.")
        command.add_argument("--seconds", type=int, default=20)
        command.add_argument("--budget", type=int, default=300)
        command.add_argument("--seed", type=int, default=1)

    command = commands.add_parser("find")
    netlist_options(command)
    command.add_argument("--top", default="eco_patch")

    command = commands.add_parser("verify")
    netlist_options(command)
    command.add_argument("--plan")

    command = commands.add_parser("dont-use")
    command.add_argument("--liberty", required=True)
    command.add_argument("--masters", nargs="+", required=True)

    command = commands.add_parser("assign")
    command.add_argument("--liberty", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--patch", nargs="+", required=True)
    command.add_argument("--base", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spares", default=r"spare_")
    command.add_argument("--inverter", default="sg13g2_inv_1")
    command.add_argument("--buffer", default="sg13g2_buf_1")
    command.add_argument("--edits", required=True)
    command.add_argument("--spares-out", required=True)

    command = commands.add_parser("frozen")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--base-def", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--layers", nargs="+", default=FROZEN_LAYERS)

    args = parser.parse_args()
    {"find": find, "verify": verify, "dont-use": dont_use, "assign": assign, "frozen": frozen_check}[args.command](args)


if __name__ == "__main__":
    main()
