#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CHAN_OUTPUTS = ("b_", "ft_s_out", "ft_b_out", "ring_tx_", "scan_out")
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_dlyb")
ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


class Design:
    def __init__(self, path):
        self.masters = {}
        self.port_direction = {}
        self.connections = {}
        self.length = {}
        self.net_of = {}
        self.driver = {}
        self.read(path)
        self.link()

    def read(self, path):
        section = None
        statement = []
        units = 1000.0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        units = float(text.split()[3])
                    elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                tokens = " ".join(statement).split()
                statement = []
                if section == "COMPONENTS":
                    self.masters[tokens[1]] = tokens[2]
                elif section == "PINS":
                    name = tokens[1]
                    if "DIRECTION" in tokens:
                        self.port_direction[name] = tokens[tokens.index("DIRECTION") + 1]
                else:
                    self.read_net(tokens, units)

    def read_net(self, tokens, units):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.connections[name] = connections
        length = defaultdict(float)
        layer = None
        point = None
        patch = False
        while index < len(tokens):
            token = tokens[index]
            if token in ROUTE_KEYWORDS:
                layer = tokens[index + 1]
                point = None
                index += 2
                continue
            if token == "RECT":
                patch = True
            elif token == "(":
                close = tokens.index(")", index)
                if patch:
                    patch = False
                elif layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    if point is None:
                        point = (float(x), float(y))
                    else:
                        new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                        length[layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                        point = new
                index = close + 1
                continue
            elif token.startswith("+"):
                layer = None
            index += 1
        self.length[name] = length

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.port_direction.get(pin) == "INPUT"
        if self.masters.get(instance) == "chan":
            return pin.startswith(CHAN_OUTPUTS)
        return pin in OUTPUT_PINS or "DOUT" in pin

    def link(self):
        for net, connections in self.connections.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)

    def repeater(self, instance):
        return self.masters.get(instance, "").startswith(REPEATERS)

    def output_net(self, instance):
        for pin in ("X", "Y"):
            if (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def forward(self, nets):
        found = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net is None or net in found:
                continue
            found.add(net)
            for instance, pin in self.connections[net]:
                if pin == "A" and self.repeater(instance):
                    pending.append(self.output_net(instance))
        return found

    def backward(self, net):
        found = set()
        while net is not None and net not in found:
            found.add(net)
            instance, _ = self.driver.get(net, (None, None))
            if instance is None or not self.repeater(instance):
                break
            net = self.net_of.get((instance, "A"))
        return found

    def nets_from_pins(self, predicate):
        return {net for (instance, pin), net in self.net_of.items() if predicate(instance, pin)}

    def register_nets(self, base):
        pattern = re.compile(re.escape(base) + r"(\[\d+\])*(\$.*)?$")
        return self.nets_from_pins(lambda instance, pin: pin == "Q" and pattern.match(instance.replace("\\", "")))

    def ports(self, *prefixes):
        return self.nets_from_pins(lambda instance, pin: instance == "PIN" and pin.startswith(prefixes))

    def block_pins(self, instance_name, *prefixes):
        return self.nets_from_pins(lambda instance, pin: instance == instance_name and pin.startswith(prefixes))

    def layers(self, nets):
        total = defaultdict(float)
        for net in nets:
            for layer, length in self.length[net].items():
                total[layer] += length
        return total


def row(bus, segment, nets, totals):
    cells = [f"{totals.get(layer, 0.0):9.0f}" for layer in LAYERS]
    return f"{bus:10s} {segment:26s} {len(nets):5d} " + " ".join(cells) + f" {sum(totals.values()):9.0f}"


def main():
    parser = argparse.ArgumentParser(description="routed wire length per layer of the long buses")
    parser.add_argument("--top", required=True, help="routed DEF of spol")
    parser.add_argument("--chan", required=True, help="routed DEF of chan")
    arguments = parser.parse_args()

    top = Design(arguments.top)
    chan = Design(arguments.chan)
    near = {0: "u_chan0", 1: "u_chan0", 2: "u_chan2", 3: "u_chan2"}
    rows = []

    def add(design, bus, segment, nets):
        if not nets:
            sys.exit(f"bus_layers: no nets for {bus} {segment}")
        rows.append(row(bus, segment, nets, design.layers(nets)))

    for k in range(4):
        bus = f"stream{k}"
        add(top, bus, "pins to adc_port", top.forward(top.ports(f"adc{k}_")))
        if k % 2 == 0:
            add(top, bus, "adc_port to station", top.forward(top.register_nets(f"u_adc_port.stream{k}")))
            add(top, bus, f"station to u_chan{k}", top.forward(top.register_nets(f"u_stream{k}_station.q")))
        else:
            add(top, bus, f"adc_port to {near[k]}", top.forward(top.register_nets(f"u_adc_port.stream{k}")))
            add(top, bus, f"{near[k]} to u_chan{k}", top.forward(top.block_pins(near[k], "ft_s_out")))
    add(top, "stream", "sync to stations", top.forward(top.register_nets("u_frame_ctrl.sync")))

    for k in range(4):
        bus = f"bin{k}"
        if k % 2 == 0:
            add(top, bus, f"u_chan{k} to station1", top.forward(top.block_pins(f"u_chan{k}", "b_")))
            add(top, bus, "station1 to station2", top.forward(top.register_nets(f"u_bin{k}_station1.q")))
        else:
            add(top, bus, f"u_chan{k} to {near[k]}", top.forward(top.block_pins(f"u_chan{k}", "b_")))
            add(top, bus, f"{near[k]} to station2", top.forward(top.block_pins(near[k], "ft_b_out")))
        add(top, bus, "station2 to correlator", top.forward(top.register_nets(f"u_bin{k}_station2.q")))

    add(top, "ring", "pins to top node", top.forward(top.ports("ring_rx_")))
    add(top, "ring", "top node to u_chan0", top.forward(top.register_nets("u_ring.u_link.tx_data")
                                                        | top.register_nets("u_ring.u_link.tx_frame")))
    for source in ("u_chan0", "u_chan1", "u_chan3", "u_chan2"):
        add(top, "ring", f"from {source}", top.forward(top.block_pins(source, "ring_tx_")))
    add(top, "ring", "output register to pins", top.forward(top.register_nets("ring_tx_data")
                                                             | top.register_nets("ring_tx_frame")))

    for k in range(4):
        instance = f"u_chan{k}"
        scan_in = set()
        for bit in range(7 * k + 7, 7 * k + 14):
            scan_in |= top.forward(top.ports(f"scan_in[{bit}]"))
        add(top, "scan", f"pins to {instance}", scan_in)
        add(top, "scan", f"{instance} to pins", top.forward(top.block_pins(instance, "scan_out")))
        control = set()
        for pin in ("scan_en", "test_mode"):
            for net in top.block_pins(instance, pin):
                control |= top.backward(net)
        add(top, "scan", f"scan_en, test_mode to {instance}", control)

    for trunk, pins in (("reset", ("rst_n", "ring_rst_n")), ("clock", ("clk", "ring_clk"))):
        for k in range(4):
            instance = f"u_chan{k}"
            nets = set()
            for pin in pins:
                for net in top.nets_from_pins(lambda name, port, pin=pin: name == instance and port == pin):
                    nets |= top.backward(net)
            add(top, trunk, f"pins to {instance}", nets)

    add(chan, "partition", "s_* ports to input register", chan.forward(chan.ports("s_data", "s_valid", "s_sync")))
    add(chan, "partition", "output register to b_* ports",
        chan.forward(chan.register_nets("u_requant.out_data") | chan.register_nets("u_ctrl.b_valid")
                     | chan.register_nets("u_ctrl.b_first")))
    add(chan, "partition", "ft_s_in to feedthrough", chan.forward(chan.ports("ft_s_in")))
    add(chan, "partition", "feedthrough to ft_s_out", chan.forward(chan.register_nets("u_feedthrough.ft_s_out")))
    add(chan, "partition", "ft_b_in to feedthrough", chan.forward(chan.ports("ft_b_in")))
    add(chan, "partition", "feedthrough to ft_b_out", chan.forward(chan.register_nets("u_feedthrough.ft_b_out")))

    print(f"{'bus':10s} {'segment':26s} {'nets':>5s} " + " ".join(f"{layer:>9s}" for layer in LAYERS)
          + f" {'total':>9s}")
    print("\n".join(rows))
    print(f"wire length in um; top {arguments.top}, partition {arguments.chan}")


if __name__ == "__main__":
    main()
