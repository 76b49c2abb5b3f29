#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

PREFIX = "spare_"
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
PLACE_TOLERANCE = 0.001


def read_plan(path):
    planned = {}
    with open(path) as plan:
        header = plan.readline().split()
        if header[:5] != ["instance", "master", "cluster", "x_um", "y_um"]:
            raise SystemExit(f"spares: {path} is not a spare plan")
        for line in plan:
            words = line.split()
            if len(words) == 5:
                planned[words[0]] = (words[1], words[2], float(words[3]), float(words[4]))
    return planned


def read_used(path):
    used = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                x, y, _ = (float(word) for word in words[2:])
            except ValueError:
                raise SystemExit(f"spares: {path}:{number}: not a used spare line: {line.strip()}")
            if words[0] in used:
                raise SystemExit(f"spares: {path}:{number}: {words[0]} listed twice")
            used[words[0]] = (words[1], x, y)
    return used


def cluster_of(name):
    return "_".join(name.split("_")[:2])


def is_register(master):
    return not master.kind.startswith("BLOCK") and "CLK" in master.pins and \
        ("Q" in master.pins or "Q_N" in master.pins)


def pin_direction(masters, layout, inst, pin):
    master = masters[layout.components[inst].master]
    return master.pins[pin].direction if pin in master.pins else "INPUT"


def signal_pins(master):
    return [(name, pin.direction) for name, pin in sorted(master.pins.items()) if pin.use not in ("POWER", "GROUND")]


def centre(component, master):
    return component.x + master.width / 2, component.y + master.height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="worst register distance, um")
    parser.add_argument("--used", help="spares that a metal-only change took into use")
    parser.add_argument("--control", nargs="+", required=True, help="name patterns of the control units' registers")
    parser.add_argument("--masters", nargs="+", required=True, help="logic masters that a change maps onto")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL {text}")

    for path in [args.def_path, args.plan] + args.lef + ([args.used] if args.used else []):
        if not os.path.exists(path):
            raise SystemExit(f"spares: {args.level}: missing {path}")
    masters, _, _ = floorplan.read_lefs(args.lef)
    layout = floorplan.read_def(args.def_path)
    planned = read_plan(args.plan)
    if not planned:
        fail("the spare plan lists no cell")
    used = read_used(args.used) if args.used else {}
    if args.used and not used:
        fail(f"{args.used} lists no used spare")

    # every planned spare in its place, with its master
    spares = {name: c for name, c in layout.components.items() if floorplan.plain(name).startswith(PREFIX)}
    for name, (master, cluster, x, y) in sorted(planned.items()):
        component = spares.get(name)
        if component is None:
            fail(f"missing {name} ({master}, {cluster})")
        elif component.master != master:
            fail(f"resized {name}: {component.master}, planned {master}")
        elif component.x is None or abs(component.x - x) > PLACE_TOLERANCE or abs(component.y - y) > PLACE_TOLERANCE:
            where = "unplaced" if component.x is None else f"at {component.x:.2f} {component.y:.2f}"
            fail(f"moved {name}: {where}, planned {x:.2f} {y:.2f} in {cluster}")
    for name in sorted(set(spares) - set(planned)):
        fail(f"unplanned {name} ({spares[name].master})")

    # the used list against the plan
    for name, (master, x, y) in sorted(used.items()):
        if name not in planned:
            fail(f"used {name} is not in the spare plan")
        elif planned[name][0] != master:
            fail(f"used {name} listed as {master}, planned {planned[name][0]}")
        elif abs(planned[name][2] - x) > PLACE_TOLERANCE or abs(planned[name][3] - y) > PLACE_TOLERANCE:
            fail(f"used {name} listed at {x:.2f} {y:.2f}, planned {planned[name][2]:.2f} {planned[name][3]:.2f}")
        elif master in TIE_MASTERS:
            fail(f"used {name} is a tie cell")

    # tie nets stay inside their own cluster
    pin_nets = defaultdict(dict)
    tie_nets = set()
    for net, connections in sorted(layout.nets.items()):
        cells = [(inst, pin) for inst, pin in connections if inst != "PIN"]
        for inst, pin in cells:
            if inst in spares:
                pin_nets[inst][pin] = net
        drivers = [(inst, pin) for inst, pin in cells if pin_direction(masters, layout, inst, pin) == "OUTPUT"]
        if len(drivers) != 1 or drivers[0][0] not in spares or spares[drivers[0][0]].master not in TIE_MASTERS:
            continue
        tie_nets.add(net)
        foreign = [f"{floorplan.plain(i)}/{p}" for i, p in cells if i not in spares]
        foreign += [p for i, p in connections if i == "PIN"]
        if foreign:
            fail(f"tie net {net} of {floorplan.plain(drivers[0][0])} reaches {', '.join(foreign[:4])}")
        far = {cluster_of(floorplan.plain(i)) for i, _ in cells} - {cluster_of(floorplan.plain(drivers[0][0]))}
        if far:
            fail(f"tie net {net} crosses into {', '.join(sorted(far))}")

    # Free spares keep inputs tied and outputs open. A used spare must have every input
    # off the ties, because synthesis of a patch leaves no gate with a constant input.
    for name, component in sorted(spares.items()):
        if component.master in TIE_MASTERS or component.master not in masters:
            continue
        listed = floorplan.plain(name) in used
        unlisted = " (not in the used list)" if args.used else ""
        driving = False
        for pin, direction in signal_pins(masters[component.master]):
            net = pin_nets[name].get(pin)
            where = f"{floorplan.plain(name)}/{pin}"
            if direction == "OUTPUT":
                others = []
                if net is not None:
                    others = [f"{floorplan.plain(i)}/{p}" if i != "PIN" else p
                              for i, p in layout.nets[net] if (i, p) != (name, pin)]
                driving = driving or bool(others)
                if others and not listed:
                    fail(f"output {where} drives {', '.join(others[:4])}{unlisted}")
            elif net is None:
                fail(f"input {where} unconnected")
            elif net in tie_nets and listed:
                fail(f"input {where} of a used spare still on tie net {net}")
            elif net not in tie_nets and not listed:
                fail(f"input {where} on functional net {net}{unlisted}")
        if listed and not driving:
            fail(f"output of used {floorplan.plain(name)} drives nothing")

    # count, use and area by master
    level_area = sum(masters[c.master].width * masters[c.master].height for c in layout.components.values()
                     if c.master in masters and floorplan.standard_cell(masters[c.master]))
    by_master = defaultdict(int)
    used_by_master = defaultdict(int)
    for name, component in spares.items():
        by_master[component.master] += 1
        if floorplan.plain(name) in used:
            used_by_master[component.master] += 1
    clusters = defaultdict(list)
    for name, component in spares.items():
        if component.x is not None:
            master = masters[component.master]
            clusters[cluster_of(floorplan.plain(name))].append(
                (component.x, component.y, component.x + master.width, component.y + master.height))
    spare_area = 0.0
    say(f"{args.level}: spare cells")
    say()
    say(f"{'master':<18} {'count':>6} {'used':>6} {'left':>6} {'area um2':>10}")
    for name in sorted(by_master):
        master = masters[name]
        area = by_master[name] * master.width * master.height
        spare_area += area
        say(f"{name:<18} {by_master[name]:>6} {used_by_master[name]:>6} "
            f"{by_master[name] - used_by_master[name]:>6} {area:>10.1f}")
    count = sum(by_master.values())
    taken = sum(used_by_master.values())
    say(f"{'all':<18} {count:>6} {taken:>6} {count - taken:>6} {spare_area:>10.1f}")
    say()
    share = 100.0 * spare_area / level_area if level_area else 0.0
    say(f"clusters {len(clusters)}, level cell area {level_area:.0f} um2 with the spares, spare share {share:.2f} %")

    # each register to the centre of its nearest cluster
    centres = []
    for name, boxes in sorted(clusters.items()):
        x0 = min(b[0] for b in boxes)
        y0 = min(b[1] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y1 = max(b[3] for b in boxes)
        centres.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    distances = []
    control = []
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if name in spares or master is None or component.x is None or not is_register(master):
            continue
        x, y = centre(component, master)
        best = min(((math.hypot(x - cx, y - cy), cluster) for cluster, cx, cy in centres), default=(math.inf, "-"))
        distances.append((best[0], floorplan.plain(name), best[1]))
        if any(fnmatch.fnmatchcase(floorplan.plain(name), pattern) for pattern in args.control):
            control.append((floorplan.plain(name), x, y))
    distances.sort(reverse=True)
    if not distances:
        fail("no register found")
    else:
        values = sorted(d for d, _, _ in distances)
        median = values[len(values) // 2]
        say(f"registers {len(distances)}, distance to the nearest cluster: median {median:.1f} um, "
            f"worst {distances[0][0]:.1f} um (bound {args.bound:.0f} um)")
        say()
        say("farthest registers")
        for distance, name, cluster in distances[:5]:
            say(f"  {distance:7.1f} um  {name}  ({cluster})")
        over = [d for d in distances if d[0] > args.bound]
        if over:
            fail(f"{len(over)} registers farther than {args.bound:.0f} um from a cluster, worst {over[0][1]}")

    # The nearest cluster may lack the master that a change needs, so each master's
    # nearest free spare is reported for the control registers, with no bound.
    say()
    if not control:
        fail(f"no register matches {' '.join(args.control)}")
    else:
        say(f"control registers {len(control)} ({' '.join(args.control)}), distance to the nearest free spare")
        say()
        say(f"{'master':<18} {'left':>6} {'median um':>10} {'worst um':>10}  farthest register")
        for master_name in args.masters:
            if master_name not in masters:
                fail(f"unknown master {master_name}")
                continue
            size = masters[master_name]
            free = [centre(c, size) for n, c in spares.items()
                    if c.master == master_name and c.x is not None and floorplan.plain(n) not in used]
            if not free:
                say(f"{master_name:<18} {0:>6} {'-':>10} {'-':>10}  none left")
                continue
            nearest = sorted((min(math.hypot(x - sx, y - sy) for sx, sy in free), name) for name, x, y in control)
            median = nearest[len(nearest) // 2][0]
            say(f"{master_name:<18} {len(free):>6} {median:>10.1f} {nearest[-1][0]:>10.1f}  {nearest[-1][1]}")

    say()
    say(f"{args.level}: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
