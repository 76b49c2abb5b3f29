#!/usr/bin/env python3
import fnmatch
import os
import sys

from plan_common import (ROW_HEIGHT, SITE_WIDTH, port_bits, read_figures, read_lef_macros,
                         read_netlist, setting, snap, write_plan)

MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT
PIN_PITCH = 4 * SITE_WIDTH
CORNER_KEEPOUT = 20.0

# pairs from the north edge down: upper macro, lower macro
STACK = [("history_a", "coefficients"), ("history_b", "fft_delay")]
ROLES = {
    "history_a": ("RM_IHPSG13_2P_256x32_*", "*pfb*"),
    "history_b": ("RM_IHPSG13_2P_256x16_*", "*"),
    "coefficients": ("RM_IHPSG13_1P_256x48_*", "*"),
    "fft_delay": ("RM_IHPSG13_2P_256x32_*", "*fft*"),
}


def find_roles(instances):
    found = {}
    for role, (master, name) in ROLES.items():
        hits = [i for i in instances if fnmatch.fnmatch(i[1], master) and fnmatch.fnmatch(i[0], name)]
        if len(hits) != 1:
            raise SystemExit(f"plan: {len(hits)} instances for {role} ({master}, {name})")
        found[role] = hits[0]
    return found


def orientation(macro, facing):
    edge = macro.pin_edge()
    if edge not in ("S", "N"):
        raise SystemExit(f"plan: {macro.name} has its pins on edge {edge}, not on a long side")
    if facing == "S":
        return "R0" if edge == "S" else "MX"
    return "MX" if edge == "S" else "R0"


def place_stack(roles, macros, core_right, core_top, halo, pair_channel):
    """Facing pairs, flush with the north and east core edges."""
    placements = []
    channels = []
    top = core_top
    for upper, lower in STACK:
        upper_inst, upper_master = roles[upper]
        lower_inst, lower_master = roles[lower]
        upper_macro = macros[upper_master]
        lower_macro = macros[lower_master]
        upper_y = snap(top - upper_macro.height - MARGIN_Y, ROW_HEIGHT) + MARGIN_Y
        channel_top = upper_y
        lower_y = snap(channel_top - pair_channel - lower_macro.height - MARGIN_Y, ROW_HEIGHT) + MARGIN_Y
        channel_bottom = lower_y + lower_macro.height
        for inst, macro, y, facing in ((upper_inst, upper_macro, upper_y, "S"),
                                       (lower_inst, lower_macro, lower_y, "N")):
            x = snap(core_right - macro.width - MARGIN_X, SITE_WIDTH) + MARGIN_X
            placements.append((inst, orientation(macro, facing), round(x, 3), round(y, 3), facing))
        channel_x0 = min(p[2] for p in placements[-2:])
        channels.append((round(channel_x0, 3), round(channel_bottom, 3), round(core_right, 3),
                         round(channel_top, 3)))
        top = lower_y - 2 * halo
    return placements, channels, top


def pin_column(names, start, step):
    return [(name, start + index * step) for index, name in enumerate(names)]


def main(results, lef_files):
    figures = read_figures(f"{results}/1_synth_count.rpt")
    ports, instances = read_netlist(f"{results}/1_synth.v", "chan")
    macros = read_lef_macros(lef_files)
    roles = find_roles(instances)
    halo = setting("MACRO_HALO")
    pair_channel = setting("CHAN_PAIR_CHANNEL")

    # Area budget. Synthesis's buffers are removed at the floorplan and placement
    # builds its own, so the budget starts from the logic cells and flip-flops.
    flops = figures["flops"]
    std_area = figures["std_cell_area_um2"]
    scan_area = figures["counted_area_um2"] - figures["flop_area_um2"] + flops * setting("SCAN_FLOP_AREA")
    final_area = scan_area * (1 + setting("LAYOUT_GROWTH"))
    free_area = final_area / (setting("CORE_UTILIZATION") / 100)

    # The height is the block's: two partition rows and the channel between them.
    # The width gives the free area. The macros stand flush with the north and east
    # core edges, where their halos are clipped, so the area that they block is
    # measured on the stack placed against a core of any width.
    die_height = setting("DIE_HEIGHT")
    core_height = snap(die_height - 2 * MARGIN_Y, ROW_HEIGHT, up=True)
    die_height = round(core_height + 2 * MARGIN_Y, 3)
    core_top = MARGIN_Y + core_height
    wide = 4 * core_height
    placements, channels, top = place_stack(roles, macros, MARGIN_X + wide, core_top, halo, pair_channel)
    boxes = []
    for inst, orient, x, y, facing in placements:
        macro = macros[dict(instances)[inst]]
        boxes.append((max(x - halo, MARGIN_X), max(y - halo, MARGIN_Y),
                       min(x + macro.width + halo, MARGIN_X + wide), min(y + macro.height + halo, core_top)))
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                raise SystemExit("plan: the macros' halos overlap")
    blocked_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    core_width = snap((free_area + blocked_area) / core_height, SITE_WIDTH, up=True)

    # Once the outline is frozen the width is given, and the rule above only
    # reports the utilization that the frozen core gives the new netlist.
    if os.environ.get("DIE_WIDTH"):
        core_width = snap(setting("DIE_WIDTH") - 2 * MARGIN_X, SITE_WIDTH, up=False)
    die_width = round(core_width + 2 * MARGIN_X, 3)
    core_right = MARGIN_X + core_width
    placements, channels, top = place_stack(roles, macros, core_right, core_top, halo, pair_channel)
    stack_bottom = top + 2 * halo
    if stack_bottom - MARGIN_Y < 0.25 * core_height:
        raise SystemExit("plan: the SRAM stack leaves under a quarter of the core for the port end")

    # pins: stream and bins at the south end of the west face, feedthrough beside them,
    # the far copy's legs opposite on the east face, ring and control on the south face
    bits = port_bits(ports)
    used = set()

    def take(pattern_list):
        names = []
        for pattern in pattern_list:
            hits = [b for b in bits if fnmatch.fnmatch(b, pattern) and b not in used]
            if not hits:
                raise SystemExit(f"plan: no port matches {pattern}")
            for hit in hits:
                used.add(hit)
                names.append(hit)
        return names

    stream = take(["s_sync", "s_valid", "s_data*"])
    bins = take(["b_first", "b_valid", "b_data*"])
    feed_in = take(["ft_s_in*"])
    feed_back = take(["ft_b_out*"])
    feed_out = take(["ft_s_out*"])
    feed_return = take(["ft_b_in*"])
    ring_in = take(["ring_rx_frame", "ring_rx_data*"])
    ring_out = take(["ring_tx_frame", "ring_tx_data*"])
    scan = take(["scan_en", "test_mode", "scan_in*", "scan_out*"])
    clocks = take(["rst_n", "clk", "ring_clk", "ring_rst_n"])
    left = sorted(set(bits) - used)
    if left:
        raise SystemExit(f"plan: no place for ports {left}")

    pins = []
    west_start = MARGIN_Y + CORNER_KEEPOUT
    west = pin_column(stream + bins + feed_in + feed_back, west_start, PIN_PITCH)
    east = pin_column(feed_out + feed_return, west_start, PIN_PITCH)
    pins += [(name, "Metal3", 0, y) for name, y in west]
    pins += [(name, "Metal3", die_width, y) for name, y in east]

    south_pitch = PIN_PITCH
    south = pin_column(ring_in + scan, MARGIN_X + CORNER_KEEPOUT, south_pitch)
    middle = pin_column(clocks, die_width / 2 - 1.5 * 10 * south_pitch, 10 * south_pitch)
    east_end = die_width - MARGIN_X - CORNER_KEEPOUT - (len(ring_out) - 1) * south_pitch
    south += middle + pin_column(ring_out, east_end, south_pitch)
    pins += [(name, "Metal4", x, 0) for name, x in south]
    pins = [(name, layer, round(x, 3), round(y, 3)) for name, layer, x, y in pins]

    macro_outline = sum(macros[m].width * macros[m].height for _, m in roles.values())
    with open(f"{results}/plan.rpt", "w") as report:
        rows = [
            ("flops", f"{flops:.0f}"),
            ("std_cell_area_synth_um2", f"{std_area:.0f}"),
            ("std_cell_area_scan_um2", f"{scan_area:.0f}"),
            ("std_cell_area_final_um2", f"{final_area:.0f}"),
            ("free_area_um2", f"{free_area:.0f}"),
            ("macro_area_um2", f"{macro_outline:.0f}"),
            ("macro_area_with_halo_in_core_um2", f"{blocked_area:.0f}"),
            ("die_um", f"{die_width:.2f} x {die_height:.2f}"),
            ("core_um", f"{core_width:.2f} x {core_height:.2f}"),
            ("core_area_um2", f"{core_width * core_height:.0f}"),
            ("utilization_synth_pct", f"{100 * std_area / (core_width * core_height - blocked_area):.1f}"),
            ("utilization_final_pct", f"{100 * final_area / (core_width * core_height - blocked_area):.1f}"),
            ("stack_bottom_um", f"{stack_bottom:.2f}"),
        ]
        for name, value in rows:
            report.write(f"{name} {value}\n")

    write_plan(f"{results}/plan.tcl", [
        ("die_area", f"{{0 0 {die_width} {die_height}}}"),
        ("core_area", f"{{{MARGIN_X} {MARGIN_Y} {round(core_right, 3)} {round(core_top, 3)}}}"),
        ("macros", placements),
        ("pair_channels", channels),
        ("pins", pins),
        ("row_halo", f"{{{halo} {halo}}}"),
    ])


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
