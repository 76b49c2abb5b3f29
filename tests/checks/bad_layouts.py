#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def component_lines(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


def set_orientation(text, instance, orientation):
    pattern = re.compile(rf"^(\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;)", re.M)
    text, count = pattern.subn(lambda m: m.group(1) + orientation + m.group(3), text)
    if count != 1:
        raise SystemExit(f"bad_layouts: no placed instance {instance}")
    return text


def placement(text, instance):
    match = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                      text, re.M)
    if not match:
        raise SystemExit(f"bad_layouts: no placed instance {instance}")
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def move(text, instance, x, y):
    pattern = re.compile(rf"^(\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \) \S+ ;)", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text)
    if count != 1:
        raise SystemExit(f"bad_layouts: no placed instance {instance}")
    return text


def first_flop(text):
    match = re.search(r"^\s*- (\S+) (sg13g2_sdfrbpq_1) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    return match.groups()


# one small edit of the real layout for each check

def packed(text, args):
    name, master, x, y, orientation = first_flop(text)
    start, end = component_lines(text)
    header_end = text.index("\n", start + 1)
    count = int(re.match(r"\nCOMPONENTS (\d+)", text[start:header_end]).group(1))
    extra = args.extra_flops
    lines = "".join(f"\n    - packed_{i} {master} + PLACED ( {x} {y} ) {orientation} ;" for i in range(extra))
    text = text[:end] + lines + text[end:]
    return text[:start] + f"\nCOMPONENTS {count + extra} ;" + text[header_end:]


def rotated(text, args):
    for instance in args.rotate:
        _, _, _, orientation = placement(text, instance)
        flipped = {"N": "FS", "FS": "N", "W": "E", "E": "W"}[orientation]
        text = set_orientation(text, instance, flipped)
    return text


def pin_moved(text, args):
    pin, side = args.pin
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pattern = re.compile(rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"bad_layouts: no pin {pin}")
    x, y = int(match.group(2)), int(match.group(3))
    if side == "E":
        x = x1
    else:
        y = y1 - (y1 - y0) // 10
    return text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]


def pin_layer(text, args):
    pin, layer = args.pin_layer
    pattern = re.compile(rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ LAYER )(\S+)", re.M | re.S)
    text, count = pattern.subn(lambda m: m.group(1) + layer, text, count=1)
    if count != 1:
        raise SystemExit(f"bad_layouts: no pin {pin}")
    return text


def route_layer(text, args):
    nets = text.index("\nNETS ")
    match = re.compile(r"\+ ROUTED Metal2 ").search(text, nets)
    if not match:
        return None
    return text[:match.start()] + "+ ROUTED TopMetal1 " + text[match.end():]


def halo(text, args):
    _, x, y, _ = placement(text, args.macro)
    name, _, _, _, _ = first_flop(text)
    return move(text, name, x - 2000, y + 20000)


def synchronizer_last(text, args):
    # the flop that ends the ring chain trades names with a synchronizer's first stage
    sys.path.insert(0, os.path.dirname(os.path.abspath(args.check)))
    import check_floorplan
    masters, _, _ = check_floorplan.read_lefs(args.lef)
    netlist = check_floorplan.Netlist(check_floorplan.read_def(args.layout), masters)
    net = netlist.port_net[args.chain_out]
    while True:
        inst, _ = netlist.driver[net]
        if not netlist.through(inst):
            break
        master = netlist.master(inst)
        net = netlist.net_of[(inst, [p for p, pin in master.pins.items() if pin.direction == "INPUT"][0])]
    last = inst
    first = re.search(r"^\s*- (\S*u_sync_ack\.stage1\S*) ", text, re.M).group(1)
    token = "\0swap\0"
    for old, new in ((last, token), (first, last), (token, first)):
        text = re.sub(rf"(?<=[ (]){re.escape(old)}(?= )", lambda m: new, text)
    return text


def widened(text, args):
    for instance in args.shift:
        _, x, y, _ = placement(text, instance)
        text = move(text, instance, x + args.shift_by, y)
    return text


def aspect(text, args):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    wider = x1 + (y1 - y0) // 10
    return text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} )" + text[die.end():]


EDITS = {
    "packed": (packed, ["utilization (plan formula)"]),
    "rotated": (rotated, ["pin edge *"]),
    "pin_face": (pin_moved, ["pins on the wrong face", "pins on the wrong edge"]),
    "west_order": (pin_moved, ["west edge order"]),
    "pin_layer": (pin_layer, ["signal pins above the top layer"]),
    "route_layer": (route_layer, ["signal nets routed above the top layer"]),
    "halo": (halo, ["cells inside macro halos"]),
    "sync_last": (synchronizer_last, ["scan chain * last flop"]),
    "wide_channel": (widened, ["channel *"]),
    "aspect": (aspect, ["die aspect"]),
    "long_chain": (None, ["longest scan chain"]),
    "layer_setting": (None, ["top signal layer (settings)"]),
}

CASES = {
    "chan": ["packed", "rotated", "pin_face", "pin_layer", "route_layer", "halo", "sync_last", "long_chain",
             "layer_setting"],
    "spol": ["rotated", "west_order", "wide_channel", "aspect"],
}


def named(row, pattern):
    return re.match("^" + re.escape(pattern).replace(r"\*", ".*") + "$", row["check"]) is not None


def rows_failing(rows, pattern):
    return {row["check"] for row in rows if named(row, pattern) and not row["ok"]}


def run_check(args, layout, chains, settings, out):
    command = [sys.executable, args.check, "--level", args.level, "--def", layout, "--chains", chains,
               "--settings", settings, "--rtl", args.rtl, "--json", out, "--lef"] + args.lef
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    rows = json.load(open(out)) if os.path.exists(out) else []
    return result.returncode, rows, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CASES))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", default="scripts/check_floorplan.py")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    if args.level == "chan":
        args.extra_flops = 2000
        args.rotate = ["u_pfb.u_history_near.u_mem"]
        args.pin = ("s_data[0]", "E")
        args.pin_layer = ("b_valid", "TopMetal1")
        args.macro = "u_pfb.u_coefficients.u_mem"
        args.chain_out = "scan_out[6]"
    else:
        args.rotate = [r"g_band\[0\].u_accum.u_xx.u_mem", r"g_band\[0\].u_accum.u_yy.u_mem"]
        args.pin = ("fe_blank", "north end")
        args.shift = ["u_chan1", "u_chan3"]
        args.shift_by = 30000

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    text = open(args.layout).read()

    status, reference, output = run_check(args, args.layout, args.chains, args.settings,
                                          os.path.join(args.out, "real.json"))
    if not reference:
        print(output)
        raise SystemExit("bad_layouts: the check gave no table on the real layout")

    misses = 0
    skipped = 0
    print(f"{'case':<14} {'check that must fail':<48} result")
    for case in CASES[args.level]:
        edit, expected = EDITS[case]
        layout, chains, settings = args.layout, args.chains, args.settings
        if case == "long_chain":
            chains = os.path.join(args.out, "long_chain.log")
            report = open(args.chains).read()
            report = re.sub(r"^(scan chain 0: clock \S+, )\d+", r"\g<1>900", report, flags=re.M)
            open(chains, "w").write(report)
        elif case == "layer_setting":
            settings = os.path.join(args.out, "layer_setting.mk")
            lines = open(args.settings).read()
            lines = re.sub(rf"^{args.level}_MAX_ROUTING_LAYER\s*=.*$", f"{args.level}_MAX_ROUTING_LAYER = TopMetal2",
                           lines, flags=re.M)
            open(settings, "w").write(lines)
        else:
            edited = edit(text, args)
            if edited is None:
                print(f"{case:<14} {'-':<48} not run, the layout has no routes")
                skipped += 1
                continue
            layout = os.path.join(args.out, f"{case}.def")
            open(layout, "w").write(edited)

        already = [row for row in reference if any(named(row, pattern) for pattern in expected)]
        if already and not any(row["ok"] for row in already):
            print(f"{case:<14} {'-':<48} not shown, the real layout fails this check too")
            skipped += 1
            continue

        status, rows, output = run_check(args, layout, chains, settings, os.path.join(args.out, f"{case}.json"))
        open(os.path.join(args.out, f"{case}.txt"), "w").write(output)
        newly = set()
        for pattern in expected:
            newly |= rows_failing(rows, pattern) - rows_failing(reference, pattern)
        ok = status == 1 and bool(newly)
        misses += not ok
        shown = sorted(newly)[0] + (f" and {len(newly) - 1} more" if len(newly) > 1 else "") \
            if newly else "nothing new failed"
        print(f"{case:<14} {shown:<48} {'rejected' if ok else 'MISSED'} (exit {status})")

    run = len(CASES[args.level]) - skipped
    print(f"{run - misses} of {run} bad layouts rejected, {skipped} not shown")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
