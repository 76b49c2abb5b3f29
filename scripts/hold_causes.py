#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

GENERATOR = "scripts/hold_causes.py"
LEVEL_TITLES = {"chan": "Partition ``chan``", "spol": "Top ``spol``"}
SOURCE_TITLES = {
    "placement": "placement estimate",
    "global_route": "global-route estimate",
    "flow": "flow's extraction",
    "signoff": "sign-off's extraction",
}
STAGES = {
    "placement": "clock tree stage",
    "global_route": "global route stage",
    "flow": "ECO stage",
}
CLASSES = [
    "accumulator registers",
    "solve registers",
    "SRAM address",
    "SRAM data and mask",
    "SRAM control",
    "partition links",
    "ring",
    "scan",
    "other",
]
CAUSES = ["margin", "estimate", "skew", "SRAM clock lead", "short path", "not timed"]
SCAN_GROUPS = [
    "same leaf buffer",
    "same clock gate, other leaf buffer",
    "other clock gate",
    "from a port or a partition",
]
INSERTION_STAGES = [("placement", "5_place"), ("clock tree", "6_1_cts"), ("global route", "6_2_grt"), ("ECO", "6_final")]
SELECTED_BELOW = 0.3
SLACK_TOLERANCE = 0.002
UNCERTAINTY = 0.05
WORST_TOLERANCE = 0.005


class RecordError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: {text!r} is not a number")


class TimingPath:
    def __init__(self, endpoint, slack, start, holds):
        self.endpoint = endpoint
        self.slack = slack
        self.start = start
        self.holds = holds

    @property
    def hold_delay(self):
        return sum(delay for _, delay in self.holds)


def parse_path(fields, where):
    holds = []
    for item in filter(None, fields[4].split(",")):
        name, _, delay = item.partition(":")
        holds.append((name, number(delay, where)))
    return TimingPath(fields[1], number(fields[2], where), fields[3], holds)


def read_table(path, level, corner, mode, source):
    if not path.is_file():
        raise RecordError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise RecordError(f"{path} has no closing line, so its session stopped short")
    if lines[0].split("\t") != ["session", level, corner, mode, source]:
        raise RecordError(f"{path} is of another session: {lines[0]!r}")
    table = {
        "endpoints": {}, "starts": {}, "buffers": {}, "paths": {}, "through": {}, "links": [],
        "unannotated": None, "worst": None,
    }
    for index, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "unannotated" and len(fields) == 2:
            table["unannotated"] = int(number(fields[1], where))
        elif kind == "worst" and len(fields) == 2:
            table["worst"] = number(fields[1], where)
        elif kind == "endpoint" and len(fields) == 4:
            table["endpoints"][fields[1]] = number(fields[2], where)
            table["starts"][fields[1]] = fields[3]
        elif kind == "buffer" and len(fields) == 5:
            table["buffers"][fields[1]] = {
                "master": fields[2],
                "ends": [end for end in fields[3].split(",") if end],
                "logic": [pin for pin in fields[4].split(",") if pin],
            }
        elif kind == "path" and len(fields) == 5:
            table["paths"][fields[1]] = parse_path(fields, where)
        elif kind == "through" and len(fields) == 7:
            table["through"].setdefault(fields[1], []).append(parse_path(fields[2:], where))
        elif kind == "link" and len(fields) == 9:
            table["links"].append({
                "flop": fields[1], "source": fields[2], "holds": [h for h in fields[3].split(",") if h],
                "leaf": fields[4], "gate": fields[5], "source_leaf": fields[6], "source_gate": fields[7],
                "distance": None if fields[8] == "-" else number(fields[8], where),
            })
        else:
            raise RecordError(f"{where}: unparsed line {line[:120]!r}")
    if table["unannotated"] is None or table["worst"] is None or not table["endpoints"]:
        raise RecordError(f"{path} lacks its annotation count, worst slack or endpoints")
    return table


def read_checks(path):
    if not path.is_file():
        raise RecordError(f"missing {path}")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise RecordError(f"{path}: {error}")
    found = {}
    for check in checks:
        end = check["endpoint"]
        if end not in found or check["slack"] < found[end]["slack"]:
            found[end] = check
    return found


def read_masters(def_path):
    if not def_path.is_file():
        raise RecordError(f"missing {def_path}")
    text = def_path.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise RecordError(f"{def_path} has no COMPONENTS section")
    masters = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        masters[name.replace("\\", "")] = master
    return masters


def read_signoff_slacks(path):
    if not path.is_file():
        raise RecordError(f"missing {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            end = fields[5]
            slacks[end] = min(float(fields[4]), slacks.get(end, math.inf))
    if not slacks:
        raise RecordError(f"{path} holds no hold slack")
    return slacks


def instance_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else None


def pin_of(name):
    return name.rsplit("/", 1)[1] if "/" in name else name


def is_sram(masters, instance):
    return masters.get(instance, "").startswith("RM_IHPSG13")


def endpoint_class(level, endpoint, start, masters):
    pin = pin_of(endpoint)
    instance = instance_of(endpoint)
    start_instance = instance_of(start) if start else None
    if instance and pin in ("SCD", "SCE") or instance is None and endpoint.startswith("scan_out"):
        return "scan"
    if instance and is_sram(masters, instance):
        base = re.sub(r"\[\d+\]$", "", pin)
        if base.endswith("ADDR"):
            return "SRAM address"
        if base.endswith(("DIN", "BM")):
            return "SRAM data and mask"
        return "SRAM control"
    if level == "chan":
        if instance is None and re.match(r"(b_|ft_s_out|ft_b_out)", endpoint):
            return "partition links"
        if start and start_instance is None and re.match(r"(s_|ft_s_in|ft_b_in)", start):
            return "partition links"
    else:
        if instance and masters.get(instance) == "chan" and re.match(r"(s_|ft_)", pin):
            return "partition links"
        if start_instance and masters.get(start_instance) == "chan" and re.match(r"(b_|ft_)", pin_of(start)):
            return "partition links"
    for name in (endpoint, start or ""):
        if re.search(r"(^|[./])(u_)?ring", name):
            return "ring"
    if instance and level == "spol":
        if re.match(r"g_band\[\d+\]\.u_accum\.", instance):
            return "accumulator registers"
        if instance.startswith("u_calib."):
            return "solve registers"
    return "other"


def clock_skew(check):
    """Capture clock less launch clock at the two register pins, as the hold check counts them, in ns."""
    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    if not launch or not capture:
        return None
    return (capture[-1]["arrival"] + check["crpr"] - launch[-1]["arrival"]) * 1e9


def judge(path, check, endpoint_kind, start_is_sram, margin):
    """The cause of the hold buffers on one path, with the figures that decide it."""
    spare = path.slack - path.hold_delay
    skew = clock_skew(check)
    hold_time = -check["margin"] * 1e9
    if spare >= 0:
        return ("margin" if spare < margin else "estimate"), spare, skew
    deficit = -spare
    if endpoint_kind.startswith("SRAM"):
        covered = skew is not None and deficit <= hold_time + skew
        return ("SRAM clock lead" if covered else "short path"), spare, skew
    if start_is_sram:
        return ("SRAM clock lead" if skew is not None and skew >= deficit else "short path"), spare, skew
    if skew is not None and skew >= deficit:
        return "skew", spare, skew
    return "short path", spare, skew


def percentile(values, share):
    ordered = sorted(values)
    place = (len(ordered) - 1) * share
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def fmt(value, digits=3):
    if value is None:
        return ""
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


class Level:
    def __init__(self, name, arguments, tables_dir):
        self.name = name
        self.arguments = arguments
        self.masters = read_masters(Path(arguments.build) / name / "6_final.def")
        self.inserted = {}
        for stage, layout in INSERTION_STAGES:
            for hold in read_masters(Path(arguments.build) / name / f"{layout}.def"):
                if re.match(r"hold\d+$", hold):
                    self.inserted.setdefault(hold, stage)
        self.tables = {}
        for corner in arguments.corners:
            for mode in arguments.modes:
                for source in arguments.sources:
                    path = tables_dir / name / f"{corner}_{mode}_{source}.tsv"
                    self.tables[corner, mode, source] = read_table(path, name, corner, mode, source)
        self.checks = {}
        for mode in arguments.modes:
            base = tables_dir / name / f"fast_{mode}_signoff"
            self.checks[mode] = read_checks(Path(f"{base}.json"))
            for hold in self.tables["fast", mode, "signoff"]["through"]:
                for end, check in read_checks(Path(f"{base}.{hold}.json")).items():
                    self.checks[mode].setdefault(end, check)

    def table(self, corner, mode, source):
        return self.tables[corner, mode, source]


def hold_buffers(level, margin, own):
    """Each hold buffer with the endpoint that it is judged by, its class and cause."""
    func = level.table("fast", "func", "signoff")
    shift = level.table("fast", "shift", "signoff")
    def_holds = sorted(name for name in level.masters if re.match(r"hold\d+$", name))
    if sorted(func["buffers"]) != def_holds or sorted(shift["buffers"]) != def_holds:
        raise RecordError(
            f"{level.name}: the sessions found {len(func['buffers'])} and {len(shift['buffers'])} hold buffers, "
            f"the DEF {len(def_holds)}")

    paths = {}
    for mode, table in (("func", func), ("shift", shift)):
        for end, path in table["paths"].items():
            paths[mode, end] = path
        for hold, through in table["through"].items():
            for path in through:
                paths.setdefault((mode, path.endpoint), path)
        for (path_mode, end), path in list(paths.items()):
            if path_mode != mode:
                continue
            check = level.checks[mode].get(end)
            if check is None:
                raise RecordError(f"{level.name} {mode}: no report of the path to {end}")
            if abs(check["slack"] * 1e9 - path.slack) > SLACK_TOLERANCE:
                raise RecordError(f"{level.name} {mode}: two reports of {end} differ, "
                                  f"{check['slack'] * 1e9:.4f} and {path.slack:.4f} ns")
            if check.get("target_clock_path") and instance_of(end) is not None:
                uncertainty = (check["required_time"] - check["crpr"] + check["margin"]
                               - check["target_clock_path"][-1]["arrival"]) * 1e9
                if abs(uncertainty - UNCERTAINTY) > SLACK_TOLERANCE:
                    raise RecordError(f"{level.name} {mode}: the report of {end} does not add up "
                                      f"({uncertainty:.4f} ns where the hold uncertainty is {UNCERTAINTY})")

    missing = [hold for hold in def_holds if hold not in level.inserted]
    if missing:
        raise RecordError(f"{level.name}: {missing[0]} is in no stage's layout")
    judged = {}
    for hold, buffer in func["buffers"].items():
        ends = list(buffer["ends"])
        for table in (func, shift):
            for path in table["through"].get(hold, []):
                if path.endpoint not in ends:
                    ends.append(path.endpoint)
        candidates = []
        for end in ends:
            kind = endpoint_class(level.name, end, None, level.masters)
            order = ("shift", "func") if kind == "scan" else ("func", "shift")
            for mode in order:
                path = paths.get((mode, end))
                if path is not None:
                    slack = own["fast", mode].get(end, path.slack)
                    candidates.append((slack - path.hold_delay, end, mode, path))
                    break
        if not candidates:
            end = (ends or buffer["logic"] or ["-"])[0]
            judged[hold] = {
                "end": end, "class": endpoint_class(level.name, end, None, level.masters), "cause": "not timed",
                "delay": None, "slack": None, "spare": None, "skew": None, "mode": None, "start": None,
                "master": buffer["master"], "session_cause": "not timed", "stages_below": [],
            }
            continue
        spare, end, mode, session_path = min(candidates, key=lambda item: (item[0], item[1]))
        check = level.checks[mode][end]
        kind = endpoint_class(level.name, end, session_path.start, level.masters)
        start_is_sram = is_sram(level.masters, instance_of(session_path.start))
        if end not in own["fast", mode]:
            raise RecordError(f"{level.name} {mode}: sign-off reports no hold slack at {end}")
        path = TimingPath(end, own["fast", mode][end], session_path.start, session_path.holds)
        cause, spare, skew = judge(path, check, kind, start_is_sram, margin)
        session_cause = judge(session_path, check, kind, start_is_sram, margin)[0]
        stages_below = [source for source in STAGES
                        if level.table("fast", mode, source)["endpoints"].get(end, math.inf) - path.hold_delay < margin]
        delays = dict(path.holds)
        delay = delays.get(hold)
        if delay is None:
            for (_, _), other in paths.items():
                if hold in dict(other.holds):
                    delay = dict(other.holds)[hold]
                    break
        judged[hold] = {
            "end": end, "class": kind, "cause": cause, "delay": delay, "slack": path.slack, "spare": spare,
            "skew": skew, "mode": mode, "start": path.start, "master": buffer["master"],
            "session_cause": session_cause, "stages_below": stages_below,
        }
    return judged


def signoff_agreement(level, arguments):
    """The sessions on sign-off's extraction against sign-off's own report, per mode and corner."""
    report_path = Path(arguments.build) / "signoff" / level.name / "report.json"
    if not report_path.is_file():
        raise RecordError(f"missing {report_path}")
    figures = json.loads(report_path.read_text())["figures"]
    rows = []
    own = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            full = arguments.corner_names[corner]
            table = level.table(corner, mode, "signoff")
            sta = read_signoff_slacks(Path(arguments.build) / "signoff" / level.name / "timing" / mode / full / "sta.tsv")
            own[corner, mode] = sta
            if set(sta) != set(table["endpoints"]):
                raise RecordError(f"{level.name} {mode} {corner}: {len(set(sta) ^ set(table['endpoints']))} endpoints "
                                  "are in only one of sign-off's report and the session")
            key = f"hold_slack_{mode}_{full}_ns"
            if key not in figures:
                raise RecordError(f"{report_path} has no {key}")
            if abs(figures[key] - table["worst"]) > WORST_TOLERANCE:
                raise RecordError(f"{level.name} {mode} {corner}: worst hold {table['worst']:.4f} ns, "
                                  f"sign-off {figures[key]:.4f} ns")
            apart = [(table["endpoints"][end] - slack, end) for end, slack in sta.items()]
            off = [item for item in apart if abs(item[0]) > SLACK_TOLERANCE]
            ports = [item for item in off if instance_of(item[1]) is None]
            rows.append([mode, corner, len(sta), fmt(figures[key]), fmt(table["worst"]), len(off), len(ports),
                         fmt(max((abs(item[0]) for item in off if instance_of(item[1]) is None), default=0.0)),
                         fmt(max((abs(item[0]) for item in off if instance_of(item[1]) is not None), default=0.0))])
    return rows, own


def stage_rows(level, arguments, own):
    """Each stage's slack less sign-off's own, over the endpoints below the selection limit at sign-off."""
    rows = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            report = own[corner, mode]
            extracted = level.table(corner, mode, "signoff")["endpoints"]
            selected = [end for end, slack in report.items() if slack < SELECTED_BELOW]
            for source in arguments.sources:
                if not selected:
                    rows.append([corner, mode, STAGES.get(source, "sign-off's extraction"), 0] + [""] * 6)
                    continue
                slacks = level.table(corner, mode, source)["endpoints"]
                missing = [end for end in selected if end not in slacks]
                if missing:
                    raise RecordError(f"{level.name} {corner} {mode} {source}: no slack at {missing[0]}")
                apart = [slacks[end] - report[end] for end in selected]
                inside = [slacks[end] - report[end] for end in selected if instance_of(end) is not None]
                same_timer = None
                if source != "signoff":
                    same_timer = percentile([slacks[end] - extracted[end] for end in selected], 0.99)
                name = STAGES.get(source, "sign-off's extraction")
                rows.append([corner, mode, name, len(apart), fmt(sum(apart) / len(apart)),
                             fmt(percentile(apart, 0.95)), fmt(percentile(apart, 0.99)), fmt(max(apart)),
                             fmt(max(inside) if inside else None), fmt(same_timer)])
    return rows


def scan_rows(level, judged):
    table = level.table("fast", "shift", "signoff")
    links = table["links"]
    if not links:
        raise RecordError(f"{level.name}: the shift session found no scan link")
    slacks = table["endpoints"]
    groups = collections.OrderedDict((group, collections.Counter()) for group in SCAN_GROUPS)
    sums = collections.defaultdict(float)
    counted = collections.defaultdict(int)
    seen = set()
    for link in links:
        if link["source_leaf"] == "-":
            group = SCAN_GROUPS[3]
        elif link["leaf"] == link["source_leaf"]:
            group = SCAN_GROUPS[0]
        elif link["gate"] == link["source_gate"]:
            group = SCAN_GROUPS[1]
        else:
            group = SCAN_GROUPS[2]
        counter = groups[group]
        counter["links"] += 1
        if link["distance"] is not None:
            sums[group, "distance"] += link["distance"]
            counted[group, "distance"] += 1
        scan_pin = f"{link['flop']}/SCD"
        if link["holds"]:
            counter["held"] += 1
            for hold in link["holds"]:
                if hold in seen:
                    continue
                seen.add(hold)
                counter["buffers"] += 1
                delay = judged.get(hold, {}).get("delay")
                if delay is not None:
                    sums[group, "delay"] += delay
                if judged.get(hold, {}).get("end") == scan_pin:
                    counter["judged here"] += 1
                    cause = judged[hold]["cause"]
                    counter[cause] += 1
                    if judged[hold]["skew"] is not None:
                        sums[group, "skew"] += judged[hold]["skew"]
                        counted[group, "skew"] += 1
            if scan_pin in slacks:
                sums[group, "slack"] += slacks[scan_pin]
                counted[group, "slack"] += 1
    rows = []
    for group, counter in groups.items():
        average = lambda key: (sums[group, key] / counted[group, key]) if counted[group, key] else None
        rows.append([group, counter["links"], counter["held"], counter["buffers"], fmt(sums[group, "delay"]),
                     fmt(average("skew")), fmt(average("distance"), 1)]
                    + [counter[cause] for cause in ("skew", "short path", "margin", "estimate")])
    return rows, groups, len(seen)


def write_record(arguments, levels, out):
    margin = arguments.margin
    text = []
    title = f"Hold buffers by endpoint and cause, {arguments.chan_run} and {arguments.run}"
    text += [title, "=" * len(title), ""]
    command = (f"make hold-causes RUN={arguments.run} CHAN_RUN={arguments.chan_run}")
    text.append(
        f"Written by ``{GENERATOR}`` with ``{command}`` from the routed layouts of {arguments.chan_run} and "
        f"{arguments.run}, their sign-off extraction and sign-off's timing reports. Each figure comes from a "
        "timing session of one level, corner and mode on the final database (``6_final.odb``) with the "
        "constraints in the sign-off modes (``func``, ``shift``), the clocks propagated, on-chip variation with "
        "the constraints' 5% derate, and removal and clock gating checks on, as sign-off times them. The SRAMs "
        "are read as macros, so that the port budgets count from the register that sign-off's rule picks, and "
        "each output delay is restated against its clock with the reference register's late arrival for setup "
        "and early arrival for hold, as sign-off's timer takes them. The top "
        "reads the partition through its Liberty view of the same corner.")
    if arguments.note:
        text[-1] += " " + arguments.note
    text.append("")

    rules = f"""Rules
-----

A hold buffer is an instance whose name starts with ``hold``, as hold repair names them. Each is followed forward through buffers (hold, repair and delay cells alike) to the pins that it serves: register and SRAM pins with a timing check, partition pins and output ports. Where a buffer also reaches logic, the endpoint of its own worst path is added. Each buffer is judged by the served endpoint with the least slack left without hold buffers, at the fast corner on sign-off's extraction, in ``shift`` mode for a scan input or output and in ``func`` mode for every other pin. A buffer whose pins have no hold check in either mode is named by its first load.

``s`` is sign-off's own hold slack at that endpoint, from its report, and ``d`` the delay of all hold buffers (each buffer's input to output) on the endpoint's worst hold path in the session on sign-off's extraction, so ``s - d`` is the slack that the path would have without them. The clock skew ``k`` is the capture clock's arrival at its register, less the pessimism removed for the common part of the tree, less the launch clock's arrival at its register, both as the hold check counts them. ``h`` is the capture pin's library hold time.

======================  =============================================================================
cause                   rule
======================  =============================================================================
margin                  ``s - d >= 0`` and ``s - d < {margin}`` ns, the repair margin (``HOLD_SLACK_MARGIN``)
estimate                ``s - d >= {margin}`` ns, so the path meets the margin at sign-off without them
skew                    ``s - d < 0``, neither end an SRAM, and ``k >= -(s - d)``
SRAM clock lead         ``s - d < 0`` at an SRAM input with ``-(s - d) <= h + k``, so a clock pin leading its launch register by the macro's hold time would have met it, or on a read path from an SRAM with ``k >= -(s - d)``
short path              ``s - d < 0`` in every other case
not timed               no hold check at the served pins in either sign-off mode
======================  =============================================================================

Endpoint classes are taken in this order: scan (a scan flop's ``SCD`` or ``SCE`` pin, or a ``scan_out`` port), SRAM address, data and mask, and control inputs, partition links (in the partition the ``s_*`` and ``ft_*_in`` inputs and the ``b_*`` and ``ft_*_out`` outputs, at the top the partitions' ``s_*`` and ``ft_*`` pins and the paths that start at their ``b_*`` and ``ft_*`` pins), ring (a path from or to ``ring_*`` or a ring node), accumulator registers (``g_band[*].u_accum``), solve registers (``u_calib``), other.
"""
    text.append(rules)

    summary_rows = []
    level_sections = []
    for level in levels:
        agreement, own = signoff_agreement(level, arguments)
        judged = hold_buffers(level, margin, own)
        stages = stage_rows(level, arguments, own)
        scan, groups, scan_buffers = scan_rows(level, judged)
        run = arguments.chan_run if level.name == "chan" else arguments.run

        by_group = collections.OrderedDict()
        for kind in CLASSES:
            for cause in CAUSES:
                by_group[kind, cause] = {"buffers": 0, "delay": 0.0, "ends": set(), "untimed": 0}
        for hold, item in judged.items():
            group = by_group[item["class"], item["cause"]]
            group["buffers"] += 1
            group["ends"].add(item["end"])
            if item["delay"] is None:
                group["untimed"] += 1
            else:
                group["delay"] += item["delay"]
        rows = []
        for (kind, cause), group in by_group.items():
            if group["buffers"]:
                delay = fmt(group["delay"]) if group["untimed"] < group["buffers"] else "not timed"
                rows.append([kind, cause, group["buffers"], len(group["ends"]), delay])
        total_delay = sum(item["delay"] or 0.0 for item in judged.values())
        rows.append(["all", "", len(judged), len({item["end"] for item in judged.values()}), fmt(total_delay)])

        cause_rows = []
        stages_seen = [stage for stage, _ in INSERTION_STAGES]
        for cause in CAUSES:
            members = [(hold, item) for hold, item in judged.items() if item["cause"] == cause]
            if members:
                inserted = collections.Counter(level.inserted[hold] for hold, _ in members)
                cause_rows.append([cause, len(members), fmt(sum(item["delay"] or 0.0 for _, item in members))]
                                  + [inserted[stage] for stage in stages_seen])
        masters = collections.Counter(item["master"] for item in judged.values())

        heading = f"{LEVEL_TITLES[level.name]}, {run}"
        section = [heading, "-" * len(heading), ""]
        section.append(
            f"{len(judged):,} hold buffers ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}), "
            f"{fmt(total_delay)} ns of cell delay in all at the fast corner.")
        section.append("")
        section.append(grid(["endpoint class", "cause", "buffers", "endpoints", "delay, ns"], rows))
        section.append("")
        section.append(
            "The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages "
            "wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).")
        section.append("")
        section.append(grid(["cause", "buffers", "delay, ns"] + [f"at {stage}" for stage in stages_seen], cause_rows))
        section.append("")
        bins = [(None, 0.0, "below 0"), (0.0, 0.02, "0 to 0.02"), (0.02, 0.05, "0.02 to 0.05"),
                (0.05, margin, f"0.05 to {margin:g}"), (margin, None, f"{margin:g} and above")]
        spare_rows = []
        for stage in stages_seen:
            members = [item for hold, item in judged.items() if level.inserted[hold] == stage]
            if not members:
                continue
            row = [stage, len(members)]
            for low, high, _ in bins:
                row.append(sum(1 for item in members if item["spare"] is not None
                               and (low is None or item["spare"] >= low) and (high is None or item["spare"] < high)))
            row.append(sum(1 for item in members if item["spare"] is None))
            spare_rows.append(row)
        section.append(
            "Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.")
        section.append("")
        section.append(grid(["inserted at", "buffers"] + [label for _, _, label in bins] + ["not timed"], spare_rows))
        section.append("")
        short = [item for item in judged.values() if item["cause"] == "short path"]
        from_ports = [item for item in short if item["start"] and instance_of(item["start"]) is None]
        if short:
            section.append(
                f"Of the {len(short):,} buffers on short paths, {len(from_ports):,} are on paths from input ports, whose "
                "minimum input delay the constraints set.")
            section.append("")
        estimate = [item for item in judged.values() if item["cause"] == "estimate"]
        if estimate:
            readers = collections.Counter()
            for item in estimate:
                for source in item["stages_below"]:
                    readers[source] += 1
            none = sum(1 for item in estimate if not item["stages_below"])
            section.append(
                f"On the final netlist, the {len(estimate):,} buffers of cause estimate have ``s - d`` below the margin "
                + ", ".join(f"with the {SOURCE_TITLES[source]} for {readers[source]:,}" for source in STAGES)
                + f", and with none of them for {none:,}.")
            section.append("")
        changed = collections.Counter((item["cause"], item["session_cause"]) for item in judged.values()
                                      if item["cause"] != item["session_cause"])
        section.append(
            "With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, "
            f"{sum(changed.values())} buffers change "
            "cause" + (": " + ", ".join(f"{count} from {old} to {new}" for (old, new), count in sorted(changed.items()))
                       if changed else "") + ".")
        section.append("")
        worst = {}
        for item in judged.values():
            if item["spare"] is not None and (item["end"] not in worst or item["spare"] < worst[item["end"]]["spare"]):
                worst[item["end"]] = item
        if worst:
            section.append("The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::")
            section.append("")
            for item in sorted(worst.values(), key=lambda item: item["spare"])[:5]:
                section.append(f"   {item['start']} -> {item['end']}")
                section.append(f"      s {item['slack']:.3f}  s-d {item['spare']:.3f}  k {fmt(item['skew'])}  "
                               f"{item['class']}, {item['cause']}")
            section.append("")
        section.append("Scan shift paths")
        section.append("~" * len("Scan shift paths"))
        section.append("")
        links = sum(counter["links"] for counter in groups.values())
        section.append(
            "Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers "
            f"and inverters, grouped by where the two flops hang in the clock tree. {links:,} links, {scan_buffers:,} "
            "hold buffers on "
            "them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is "
            "the Manhattan distance between the two flops.")
        section.append("")
        section.append(grid(["link", "links", "with hold buffers", "buffers", "delay, ns", "mean k, ns",
                             "distance, um", "skew", "short path", "margin", "estimate"], scan))
        section.append("")
        same_leaf = groups[SCAN_GROUPS[0]]
        other_gate = groups[SCAN_GROUPS[2]]
        section.append(
            f"{same_leaf['held']:,} of the {same_leaf['links']:,} links between flops on one leaf buffer carry a hold "
            f"buffer, and {other_gate['held']:,} of the {other_gate['links']:,} links between flops under different "
            f"clock gates, with {other_gate['buffers']:,} of the {scan_buffers:,} buffers.")
        section.append("")
        section.append("Stage hold slack against sign-off")
        section.append("~" * len("Stage hold slack against sign-off"))
        section.append("")
        section.append(
            "Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own "
            f"slack at that endpoint, over the endpoints whose sign-off hold slack is below {SELECTED_BELOW} ns. A "
            "positive difference is a stage that reads hold better than sign-off, which is what that stage's margin "
            "must cover. The column of pins leaves out output ports. The last column is the 99th percentile against "
            "the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The "
            "row of sign-off's extraction is that session against sign-off's own report, so it holds what the "
            "router's timer and constraints alone give. A corner and mode without any endpoint below the limit "
            "has empty rows.")
        section.append("")
        section.append(grid(["corner", "mode", "parasitics", "endpoints", "mean", "95%", "99%", "max",
                             "max, pins", "99%, same timer"], stages))
        section.append("")
        section.append("Agreement with sign-off")
        section.append("~" * len("Agreement with sign-off"))
        section.append("")
        section.append(
            "The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. "
            "Both hold the same endpoints in every mode and corner. Differences above "
            f"{SLACK_TOLERANCE * 1000:.0f} ps are counted.")
        section.append("")
        section.append(grid(["mode", "corner", "endpoints", "sign-off worst", "session worst", "apart",
                             "of them ports", "max at ports", "max at pins"], agreement))
        section.append("")
        placement = level.table("fast", "func", "placement")["unannotated"]
        section.append(
            f"The placement estimate leaves {placement:,} drivers with loads without wire parasitics in ``func`` "
            "mode, and their wires count as zero in that stage's figures.")
        section.append("")
        level_sections.append("\n".join(section))
        summary_rows.append([level.name, run, len(judged), fmt(total_delay)]
                            + [sum(1 for item in judged.values() if item["cause"] == cause) for cause in CAUSES])

    text.append("Summary")
    text.append("-------")
    text.append("")
    text.append(grid(["level", "run", "hold buffers", "delay, ns"] + CAUSES, summary_rows))
    text.append("")
    text += level_sections
    text.append("Not covered")
    text.append("-----------")
    text.append("")
    text.append(
        "The stage comparison runs every stage's parasitics on the final netlist, with its final clock tree and "
        "repair, and not on the netlist that the stage itself timed. The flow's stages time a mode of their own "
        "(``flow``) with both corners loaded, and these sessions the sign-off modes one corner at a time. Each "
        "buffer's delay is its delay on the path that it is judged by, and a buffer on an untimed pin has none. "
        "The partition's internal hold buffers are counted once, in its own section.")
    text.append("")
    out.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--corner-names", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--chan-run", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if not arguments.run or not arguments.chan_run:
            raise RecordError("name the runs: RUN=... CHAN_RUN=...")
        names = dict(item.split("=", 1) for item in arguments.corner_names)
        if set(names) != set(arguments.corners) or "fast" not in names:
            raise RecordError("--corner-names must name every corner, the fast one among them")
        arguments.corner_names = names
        if "signoff" not in arguments.sources:
            raise RecordError("the sessions on sign-off's extraction are needed")
        levels = [Level(name, arguments, Path(arguments.tables)) for name in arguments.levels]
        write_record(arguments, levels, Path(arguments.out))
    except RecordError as error:
        print(f"hold causes: FAIL {error}", file=sys.stderr)
        return 1
    print(f"hold causes: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
