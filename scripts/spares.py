#!/usr/bin/env python3
import argparse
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


def cluster_of(name):
    return "_".join(name.split("_")[:2])


def is_register(master):
    return not master.kind.startswith("BLOCK") and "CLK" in master.pins and \
        ("Q" in master.pins or "Q_N" in master.pins)


def pin_direction(masters, layout, inst, pin):
    master = masters[layout.components[inst].master]
    return master.pins[pin].direction if pin in master.pins else "INPUT"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="worst register distance, um")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL {text}")

    for path in [args.def_path, args.plan] + args.lef:
        if not os.path.exists(path):
            raise SystemExit(f"spares: {args.level}: missing {path}")
    masters, _, _ = floorplan.read_lefs(args.lef)
    layout = floorplan.read_def(args.def_path)
    planned = read_plan(args.plan)
    if not planned:
        fail("the spare plan lists no cell")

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

    # inputs on the cluster's own ties, outputs open
    for net, connections in sorted(layout.nets.items()):
        cells = [(inst, pin) for inst, pin in connections if inst != "PIN"]
        touched = [(inst, pin) for inst, pin in cells if inst in spares]
        if not touched:
            continue
        drivers = [(inst, pin) for inst, pin in cells if pin_direction(masters, layout, inst, pin) == "OUTPUT"]
        ports = [pin for inst, pin in connections if inst == "PIN"]
        tie = len(drivers) == 1 and drivers[0][0] in spares and spares[drivers[0][0]].master in TIE_MASTERS
        if tie:
            foreign = [f"{floorplan.plain(i)}/{p}" for i, p in cells if i not in spares] + ports
            if foreign:
                fail(f"tie net {net} of {floorplan.plain(drivers[0][0])} reaches {', '.join(foreign[:4])}")
            far = {cluster_of(floorplan.plain(i)) for i, _ in cells} - {cluster_of(floorplan.plain(drivers[0][0]))}
            if far:
                fail(f"tie net {net} crosses into {', '.join(sorted(far))}")
            continue
        for inst, pin in touched:
            kind = pin_direction(masters, layout, inst, pin)
            others = [f"{floorplan.plain(i)}/{p}" for i, p in cells if (i, p) != (inst, pin)] + ports
            if kind == "OUTPUT" and others:
                fail(f"output {floorplan.plain(inst)}/{pin} drives {', '.join(others[:4])}")
            elif kind != "OUTPUT":
                fail(f"input {floorplan.plain(inst)}/{pin} on functional net {net}")

    # count and area by master
    level_area = sum(masters[c.master].width * masters[c.master].height for c in layout.components.values()
                     if c.master in masters and floorplan.standard_cell(masters[c.master]))
    by_master = defaultdict(int)
    for component in spares.values():
        by_master[component.master] += 1
    clusters = defaultdict(list)
    for name, component in spares.items():
        if component.x is not None:
            master = masters[component.master]
            clusters[cluster_of(floorplan.plain(name))].append(
                (component.x, component.y, component.x + master.width, component.y + master.height))
    spare_area = 0.0
    say(f"{args.level}: spare cells")
    say()
    say(f"{'master':<18} {'count':>6} {'area um2':>10}")
    for name in sorted(by_master):
        master = masters[name]
        area = by_master[name] * master.width * master.height
        spare_area += area
        say(f"{name:<18} {by_master[name]:>6} {area:>10.1f}")
    say(f"{'all':<18} {sum(by_master.values()):>6} {spare_area:>10.1f}")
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
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if name in spares or master is None or component.x is None or not is_register(master):
            continue
        x = component.x + master.width / 2
        y = component.y + master.height / 2
        best = min(((math.hypot(x - cx, y - cy), cluster) for cluster, cx, cy in centres), default=(math.inf, "-"))
        distances.append((best[0], floorplan.plain(name), best[1]))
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
