#!/usr/bin/env python3
import argparse
import re
import sys


def liberty_ports(text):
    """The cell's name and its ports as (name, direction, (high, low) or None)."""
    widths = {}
    for match in re.finditer(r'type \("([^"]+)"\) \{(.*?)\}', text, re.S):
        high = re.search(r"bit_from : (\d+);", match.group(2))
        low = re.search(r"bit_to : (\d+);", match.group(2))
        if not (high and low):
            raise SystemExit(f"views timing: bus type {match.group(1)} without its bits")
        widths[match.group(1)] = (int(high.group(1)), int(low.group(1)))

    cells = re.findall(r'^\s*cell \("([^"]+)"\)', text, re.M)
    if len(cells) != 1:
        raise SystemExit(f"views timing: {len(cells)} cells in the view, not one")
    ports = []
    depth = 0
    port = None
    for line in text[text.index(f'cell ("{cells[0]}")'):].splitlines():
        group = re.match(r'\s*(pin|bus)\("([^"]+)"\)', line)
        if group and depth == 1:
            port = {"kind": group.group(1), "name": group.group(2)}
            ports.append(port)
        elif port and depth == 2:
            direction = re.match(r"\s*direction : (\w+);", line)
            bus_type = re.match(r"\s*bus_type : (\S+);", line)
            if direction:
                port["direction"] = direction.group(1)
            if bus_type:
                port["type"] = bus_type.group(1)
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break

    found = []
    for port in ports:
        if port.get("direction") not in ("input", "output", "inout"):
            raise SystemExit(f"views timing: port {port['name']} without a direction")
        bits = None
        if port["kind"] == "bus":
            if port.get("type") not in widths:
                raise SystemExit(f"views timing: bus {port['name']} of an unknown type")
            bits = widths[port["type"]]
        found.append((port["name"], port["direction"], bits))
    return cells[0], found


def write_shell(liberty, netlist):
    cell, ports = liberty_ports(open(liberty).read())
    names = [name for name, _, _ in ports]
    lines = [f"module {cell}_view ({', '.join(names)});"]
    for name, direction, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block ({connections});")
    lines.append("endmodule")
    with open(netlist, "w") as out:
        out.write("\n".join(lines) + "\n")


def view_slacks(path):
    """(direction, port, side) to (clock, slack, driver's delay) from the view's session."""
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            raise SystemExit(f"views timing: unparsed line in {path}: {line!r}")
        direction, port, clock, side, slack, drive = words
        found[(direction, port, side)] = (clock, None if slack == "none" else float(slack), float(drive))
    if not found:
        raise SystemExit(f"views timing: no port slacks in {path}")
    return found


def signoff_slacks(path):
    """(direction, port, side) to the worst slack that sign-off recorded at a port, and
    (side, endpoint) to the worst slack and startpoint that it recorded at any endpoint."""
    kinds = {"setup": ("input", "max"), "hold": ("input", "min"),
             "output setup": ("output", "max"), "output hold": ("output", "min")}
    found = {}
    endpoints = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise SystemExit(f"views timing: unparsed slack line in {path}: {line!r}")
        _, side, kind, _, slack, endpoint, startpoint = words
        if (side, endpoint) not in endpoints or float(slack) < endpoints[(side, endpoint)][0]:
            endpoints[(side, endpoint)] = (float(slack), startpoint)
        if kind not in kinds:
            continue
        direction, expected = kinds[kind]
        if side != expected:
            raise SystemExit(f"views timing: {kind} slack on the {side} side in {path}")
        port = startpoint if direction == "input" else endpoint
        if "/" in port:
            continue
        key = (direction, port, side)
        found[key] = min(found.get(key, float("inf")), float(slack))
    if not found:
        raise SystemExit(f"views timing: no port slacks in {path}")
    return found, endpoints


def input_ends(path):
    """(port, side) to the endpoint of the input's worst path in the layout."""
    ends = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) != 3 or words[1] not in ("min", "max"):
            raise SystemExit(f"views timing: unparsed line in {path}: {line!r}")
        ends[(words[0], words[1])] = words[2]
    if not ends:
        raise SystemExit(f"views timing: no input endpoints in {path}")
    return ends


def reference_arrivals(path):
    """Clock to the early and late arrival at its reference register."""
    arrivals = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            raise SystemExit(f"views timing: unparsed line in {path}: {line!r}")
        arrivals[words[0]] = (float(words[2]), float(words[3]))
    if not arrivals:
        raise SystemExit(f"views timing: no reference arrivals in {path}")
    return arrivals


def window(direction, clock, drive, arrivals, args):
    """The lowest and highest difference of view less sign-off that passes."""
    early, late = arrivals[clock]
    bound = args.latency_share * (early + late) / 2 + args.floor
    if direction == "input":
        bound += args.drive_share * drive
        return -bound, bound
    # A view can't credit the clock path that an output's register shares with
    # the reference register, so it may read lower by up to that spread.
    return -bound - (late - early), bound


def group_name(direction, port, clock):
    family = re.match(r"[A-Za-z]+", port).group(0)
    return f"{family}* {'in' if direction == 'input' else 'out'} ({clock})"


def compare(args):
    view = view_slacks(args.view)
    signoff, endpoints = signoff_slacks(args.signoff)
    arrivals = reference_arrivals(args.reference)
    ends = input_ends(args.ends)

    misses = []
    bracketed = []
    groups = {}
    for key in sorted(view):
        direction, port, side = key
        clock, slack, drive = view[key]
        if slack is None:
            misses.append(f"{port} {side}: no path in the view")
            continue
        if key not in signoff:
            misses.append(f"{port} {side}: no slack in sign-off's facts")
            continue
        low, high = window(direction, clock, drive, arrivals, args)
        difference = slack - signoff[key]
        # Where the input's worst path ends at an endpoint whose worst path in sign-off
        # starts elsewhere, sign-off's figure for the input is only an upper bound, and
        # the endpoint's own worst slack a lower one.
        hidden = None
        if direction == "input":
            if (port, side) not in ends:
                misses.append(f"{port} {side}: no endpoint of its worst path in the layout")
                continue
            end = ends[(port, side)]
            if (side, end) not in endpoints:
                misses.append(f"{port} {side}: no slack at {end} in sign-off's facts")
                continue
            if endpoints[(side, end)][1] != port:
                hidden = endpoints[(side, end)][0]
        if hidden is not None:
            if not (slack - hidden >= low and difference <= high):
                misses.append(f"{port} {side}: view {slack:.3f} outside sign-off's {hidden:.3f} to "
                              f"{signoff[key]:.3f} ns by more than [{low:+.3f}, {high:+.3f}], "
                              f"its worst path hidden at {ends[(port, side)]}")
            else:
                bracketed.append(f"{port} {side}: view {slack:.3f} between sign-off's {hidden:.3f} at "
                                 f"{ends[(port, side)]} and {signoff[key]:.3f} ns")
        elif not low <= difference <= high:
            misses.append(f"{port} {side}: view {slack:.3f} against sign-off {signoff[key]:.3f} ns, "
                          f"{difference:+.3f} outside [{low:+.3f}, {high:+.3f}]")
        group = groups.setdefault((group_name(direction, port, clock), side),
                                  {"view": slack, "signoff": signoff[key], "ports": 0,
                                   "worst": difference, "margin": float("inf")})
        group["view"] = min(group["view"], slack)
        group["signoff"] = min(group["signoff"], signoff[key])
        group["ports"] += 1
        if abs(difference) > abs(group["worst"]):
            group["worst"] = difference
        if hidden is None:
            group["margin"] = min(group["margin"], difference - low, high - difference)
        else:
            group["margin"] = min(group["margin"], slack - hidden - low, high - difference)
    # ports that the SDC bounds without a budget, such as the resets
    unbudgeted = sorted({port for direction, port, side in signoff if (direction, port, side) not in view})

    print(f"{args.label}: worst port slacks of the view and of sign-off, ns")
    print(f"{'group':<24} {'side':<5} {'ports':>5} {'view':>8} {'signoff':>8} {'diff':>7} "
          f"{'worst port':>10} {'margin':>7}")
    for (name, side), group in sorted(groups.items()):
        print(f"{name:<24} {'setup' if side == 'max' else 'hold':<5} {group['ports']:>5} "
              f"{group['view']:>8.3f} {group['signoff']:>8.3f} "
              f"{group['view'] - group['signoff']:>+7.3f} {group['worst']:>+10.3f} {group['margin']:>7.3f}")
    if unbudgeted:
        print(f"{args.label}: not compared, without a port budget: {', '.join(unbudgeted)}")
    for line in bracketed:
        print(f"{args.label}: BOUND {line}")
    for miss in misses:
        print(f"{args.label}: MISS {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{args.label}: {verdict} {len(view) - len(misses)} of {len(view)} port slacks within tolerance")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shell = commands.add_parser("shell")
    shell.add_argument("liberty")
    shell.add_argument("netlist")
    check = commands.add_parser("compare")
    check.add_argument("--view", required=True)
    check.add_argument("--signoff", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--ends", required=True)
    check.add_argument("--latency-share", type=float, required=True)
    check.add_argument("--floor", type=float, required=True)
    check.add_argument("--drive-share", type=float, required=True)
    check.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        if args.command == "shell":
            write_shell(args.liberty, args.netlist)
            return 0
        return compare(args)
    except (OSError, ValueError) as error:
        print(f"{getattr(args, 'label', 'views timing')}: FAIL could not read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
