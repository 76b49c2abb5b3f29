#!/usr/bin/env python3
import fnmatch
import math
import re
import sys

from plan_common import (ROW_HEIGHT, SITE_WIDTH, port_bits, read_figures, read_lef_macros,
                         read_netlist, setting, snap, write_plan)

MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT
WEST_PIN_PITCH = 6 * 0.42
NORTH_PIN_PITCH = 2 * SITE_WIDTH
RING_PIN_PITCH = 4 * SITE_WIDTH
# a scan flip-flop of either drive fits one slot
FLOP_SLOT = 36 * SITE_WIDTH

# partitions: near and far column, north row in R0 and south row mirrored
PARTITIONS = [("u_chan0", "north", "near"), ("u_chan1", "north", "far"),
              ("u_chan2", "south", "near"), ("u_chan3", "south", "far")]
ACCUMULATOR_PAIRS = [("u_xx", "u_yy"), ("u_xyr", "u_xyi")]

# which way a macro pinned on its south edge must turn to face a side
TURN = {"N": "MX", "S": "R0", "E": "R90", "W": "R270"}
TURN_FROM_NORTH = {"N": "R0", "S": "MX", "E": "R270", "W": "R90"}


def orientation(macro, facing):
    edge = macro.pin_edge()
    if edge == "S":
        return TURN[facing]
    if edge == "N":
        return TURN_FROM_NORTH[facing]
    raise SystemExit(f"plan: {macro.name} has its pins on edge {edge}, not on a long side")


def turned_size(macro, orient):
    if orient in ("R90", "R270"):
        return macro.height, macro.width
    return macro.width, macro.height


def find_instance(instances, pattern):
    hits = [name for name, master in instances if fnmatch.fnmatch(name, pattern)]
    if len(hits) != 1:
        raise SystemExit(f"plan: {len(hits)} instances match {pattern}")
    return hits[0], dict(instances)[hits[0]]


def leg_flops(instances, prefix, count):
    """Flip-flops of one leg register by bit, from synthesis's names."""
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]\$_DFF")
    flops = {}
    for name, _ in instances:
        match = pattern.match(name)
        if match:
            flops[int(match.group(1))] = name
    if sorted(flops) != list(range(count)):
        raise SystemExit(f"plan: {prefix} has bits {sorted(flops)}, not 0 to {count - 1}")
    return flops


def pin_y(macro, pin, y, orient):
    rect = macro.pins.get(pin)
    if rect is None:
        raise SystemExit(f"plan: {macro.name} has no pin {pin}")
    middle = (rect[1] + rect[3]) / 2
    return y + (macro.height - middle if orient == "MX" else middle)


class FlopColumns:
    """Rows and column slots taken by the leg registers."""

    def __init__(self, core_y):
        self.core_y = core_y
        self.taken = set()
        self.places = []

    def rows_for(self, targets, columns):
        rows = math.ceil(len(targets) / columns)
        middle = sum(targets) / len(targets)
        return round((middle - self.core_y) / ROW_HEIGHT - (rows - 1) / 2)

    def put(self, flops, targets, first_row, column_x):
        order = sorted(range(len(flops)), key=lambda k: targets[k])
        columns = len(column_x)
        for rank, k in enumerate(order):
            row = first_row + rank // columns
            x = column_x[rank % columns]
            if (row, x) in self.taken:
                raise SystemExit(f"plan: {flops[k]} has no free slot in row {row}")
            self.taken.add((row, x))
            self.places.append((f"{{{flops[k]}}}", x, round(self.core_y + row * ROW_HEIGHT, 3)))


def main(results, lef_files):
    figures = read_figures(f"{results}/1_synth_count.rpt")
    ports, instances = read_netlist(f"{results}/1_synth.v", "spol")
    macros = read_lef_macros(lef_files)
    halo = setting("MACRO_HALO")
    channel = setting("ARRAY_CHANNEL")
    pair_channel = setting("ACCUM_PAIR_CHANNEL")

    # The block outline is frozen. The partitions stand in two rows flush with the
    # east core edge, and the strip takes the width west of them.
    partition = macros["chan"]
    die_width = setting("DIE_WIDTH")
    die_height = setting("DIE_HEIGHT")
    core = (MARGIN_X, MARGIN_Y, round(die_width - MARGIN_X, 3), round(die_height - MARGIN_Y, 3))

    placements = []
    channels = []

    # partitions east of the strip
    # the channels are snapped down, so that they stay within the widest allowed
    far_x = snap(core[2] - partition.width - MARGIN_X, SITE_WIDTH) + MARGIN_X
    near_x = snap(far_x - channel - partition.width - MARGIN_X, SITE_WIDTH, up=True) + MARGIN_X
    strip_width = snap(near_x - channel - MARGIN_X, SITE_WIDTH, up=True)
    strip_east = MARGIN_X + strip_width
    south_y = MARGIN_Y
    north_y = snap(south_y + partition.height + channel - MARGIN_Y, ROW_HEIGHT) + MARGIN_Y
    if north_y + partition.height > core[3] + 1e-3:
        raise SystemExit("plan: the north row of partitions stands outside the core")
    if far_x - near_x - partition.width > channel + 1e-3 or strip_width <= 0:
        raise SystemExit("plan: the partitions do not fit the block beside the strip")
    for name, row, column in PARTITIONS:
        find_instance(instances, name)
        x = near_x if column == "near" else far_x
        y = north_y if row == "north" else south_y
        placements.append((name, "R0" if row == "north" else "MX", round(x, 3), round(y, 3), "-"))

    # Accumulators: sub-band 0 north, 1 south, two facing pairs of turned macros in
    # each block. The pairs stand back to back with no rows between them, and what the
    # strip has to spare widens both pair channels.
    accumulator = macros[dict(instances)[find_instance(instances, "*band?0?.u_accum.u_xx.u_mem")[0]]]
    back_gap = channel
    pair_channel = (strip_width - 4 * accumulator.height - back_gap) / 2
    if pair_channel < setting("ACCUM_PAIR_CHANNEL"):
        raise SystemExit(f"plan: the strip leaves pair channels of {pair_channel:.1f} um")
    for band, block in ((0, "north"), (1, "south")):
        pair_x = MARGIN_X
        for index, (west_name, east_name) in enumerate(ACCUMULATOR_PAIRS):
            west_inst, west_master = find_instance(instances, f"*band?{band}?.u_accum.{west_name}.u_mem")
            east_inst, east_master = find_instance(instances, f"*band?{band}?.u_accum.{east_name}.u_mem")
            west_macro = macros[west_master]
            east_macro = macros[east_master]
            west_orient = orientation(west_macro, "E")
            east_orient = orientation(east_macro, "W")
            west_w, west_h = turned_size(west_macro, west_orient)
            east_w, east_h = turned_size(east_macro, east_orient)
            pair_width = west_w + pair_channel + east_w
            if index == 1:
                pair_x = MARGIN_X + pair_width + back_gap
            pair_x = snap(pair_x - MARGIN_X, SITE_WIDTH) + MARGIN_X
            east_x = snap(pair_x + west_w + pair_channel - MARGIN_X, SITE_WIDTH, up=True) + MARGIN_X
            if block == "north":
                y = snap(core[3] - max(west_h, east_h) - MARGIN_Y, ROW_HEIGHT) + MARGIN_Y
            else:
                y = MARGIN_Y
            placements.append((west_inst, west_orient, round(pair_x, 3), round(y, 3), "E"))
            placements.append((east_inst, east_orient, round(east_x, 3), round(y, 3), "W"))
            channels.append((round(pair_x + west_w, 3), round(y, 3), round(east_x, 3),
                             round(y + max(west_h, east_h), 3)))
    south_block_top = max(c[3] for c in channels if c[1] < die_height / 2)
    north_block_y = min(c[1] for c in channels if c[1] > die_height / 2)
    hub = (south_block_top, north_block_y)
    if hub[1] - hub[0] < 300:
        raise SystemExit(f"plan: the hub between the accumulator blocks is {hub[1] - hub[0]:.0f} um high")

    # Only the calibration unit reaches the leakage memory. The macro stands on the
    # hub's south edge with its pins up, so that the solve has the whole hub above
    # them, on the side where fewer nets cross between the hub and an accumulator
    # block (378 against 516 on spol-route-16). It stands flush west, since the
    # hub's east end holds the leg stations.
    leak_inst, leak_master = find_instance(instances, "*u_calib.u_leak.u_mem")
    leak_macro = macros[leak_master]
    leak_orient = orientation(leak_macro, "N")
    leak_w, leak_h = turned_size(leak_macro, leak_orient)
    # It covers the mouth of the south block's western pair channel, so it stands
    # above a gap of three rows between the two halos, through which that
    # channel's nets reach the hub. With the macro 10 um above the block they
    # crossed over it on Metal5 and TopMetal1, and an ECO reroute there once
    # left 439 violations.
    row_halo = channel / 2
    leak_x = MARGIN_X
    leak_y = snap(hub[0] + 2 * row_halo + 3 * ROW_HEIGHT - MARGIN_Y, ROW_HEIGHT, up=True) + MARGIN_Y
    if leak_x + leak_w > strip_east:
        raise SystemExit("plan: the leakage memory is wider than the strip")
    placements.append((leak_inst, leak_orient, round(leak_x, 3), round(leak_y, 3), "N"))
    channels.append((round(leak_x, 3), round(leak_y + leak_h, 3), round(leak_x + leak_w, 3),
                     round(leak_y + leak_h + pair_channel, 3)))
    solve = (leak_y + leak_h + row_halo, hub[1] - row_halo)

    # pins: west edge in the hub, north to south; ring and scan above the north pair channels
    bits = port_bits(ports)
    used = set()

    def take(patterns):
        names = []
        for pattern in patterns:
            hits = [b for b in bits if fnmatch.fnmatch(b, pattern) and b not in used]
            if not hits:
                raise SystemExit(f"plan: no port matches {pattern}")
            used.update(hits)
            names += hits
        return names

    west = take(["adc0_data*", "adc0_valid", "adc1_data*", "adc1_valid", "adc2_data*", "adc2_valid",
                 "adc3_data*", "adc3_valid", "clk", "rst_n", "stokes_data*", "stokes_valid",
                 "stokes_ready", "fe_diode_on", "fe_blank"])
    ring = take(["ring_clk", "ring_rst_n", "ring_rx_frame", "ring_rx_data*", "ring_tx_frame",
                 "ring_tx_data*", "scan_en", "test_mode"])
    scan = take(["scan_in*", "scan_out*"])
    left = sorted(set(bits) - used)
    if left:
        raise SystemExit(f"plan: no place for ports {left}")

    pins = []
    hub_middle = (hub[0] + hub[1]) / 2
    top = (solve[0] + solve[1]) / 2 + (len(west) - 1) * WEST_PIN_PITCH / 2
    if top > solve[1] or top - (len(west) - 1) * WEST_PIN_PITCH < solve[0]:
        raise SystemExit("plan: the west pins do not fit beside the hub above the leakage memory")
    pins += [(name, "Metal3", 0, round(top - index * WEST_PIN_PITCH, 3)) for index, name in enumerate(west)]
    north_channels = sorted(c for c in channels if c[1] > hub_middle and c[3] - c[1] > 300)
    for names, mouth, pitch in ((ring, north_channels[0], RING_PIN_PITCH),
                                (scan, north_channels[1], NORTH_PIN_PITCH)):
        middle = (mouth[0] + mouth[2]) / 2
        start = middle - (len(names) - 1) * pitch / 2
        pins += [(name, "Metal4", round(start + index * pitch, 3), die_height)
                 for index, name in enumerate(names)]

    # Leg registers. The ADC registers stand in the strip's west edge beside their
    # pins, one slot in from the edge to leave the port buffers room. The top's
    # stations stand at the strip's east edge, facing the partition pins that they
    # drive or read, so that every segment of a leg has a planned length.
    flop_columns = FlopColumns(MARGIN_Y)
    west_columns = [round(MARGIN_X + FLOP_SLOT, 3), round(MARGIN_X + 2 * FLOP_SLOT, 3)]
    pin_at = {name: y for name, layer, x, y in pins}
    for stream in range(4):
        flops = leg_flops(instances, f"u_adc_port.stream{stream}", 17)
        names = [flops[bit] for bit in range(17)]
        targets = [pin_at[f"adc{stream}_data[{bit}]" if bit < 16 else f"adc{stream}_valid"]
                   for bit in range(17)]
        flop_columns.put(names, targets, flop_columns.rows_for(targets, 2), west_columns)

    row_east = near_x - channel / 2
    east_columns = [snap(row_east - (index + 1) * FLOP_SLOT - MARGIN_X, SITE_WIDTH) + MARGIN_X
                    for index in range(4)]
    stream_pins = [f"s_data[{bit}]" for bit in range(16)] + ["s_valid", "s_sync"]
    bin_pins = [f"b_data[{bit}]" for bit in range(16)] + ["b_valid", "b_first"]
    return_pins = [f"ft_b_out[{bit}]" for bit in range(18)]
    orient_of = {name: orient for name, orient, x, y, facing in placements}
    y_of = {name: y for name, orient, x, y, facing in placements}
    for near, stream_station, first_station, second_station, far_station in (
            ("u_chan0", "u_stream0_station", "u_bin0_station1", "u_bin0_station2", "u_bin1_station2"),
            ("u_chan2", "u_stream2_station", "u_bin2_station1", "u_bin2_station2", "u_bin3_station2")):
        place = (partition, y_of[near], orient_of[near])
        for station, station_pins, columns in ((stream_station, stream_pins, east_columns[:2]),
                                               (far_station, return_pins, east_columns[:2])):
            flops = leg_flops(instances, f"{station}.q", 18)
            targets = [pin_y(place[0], station_pins[bit], place[1], place[2]) for bit in range(18)]
            flop_columns.put([flops[bit] for bit in range(18)], targets,
                             flop_columns.rows_for(targets, 2), columns)
        targets = [pin_y(place[0], bin_pins[bit], place[1], place[2]) for bit in range(18)]
        first_row = flop_columns.rows_for(targets, 2)
        for station, columns in ((first_station, east_columns[:2]), (second_station, east_columns[2:])):
            flops = leg_flops(instances, f"{station}.q", 18)
            flop_columns.put([flops[bit] for bit in range(18)], targets, first_row, columns)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for name, orient, x, y, facing in placements:
        master = dict(instances)[name]
        width, height = turned_size(macros[master], orient)
        blocked += (width + 2 * halo) * (height + 2 * halo)
    flops = figures["flops"]
    std_area = figures["std_cell_area_um2"]
    final_area = (std_area - figures["flop_area_um2"] + flops * setting("SCAN_FLOP_AREA")) \
        * (1 + setting("LAYOUT_GROWTH"))
    with open(f"{results}/plan.rpt", "w") as report:
        rows = [
            ("die_um", f"{die_width:.2f} x {die_height:.2f}"),
            ("die_area_mm2", f"{die_width * die_height / 1e6:.3f}"),
            ("die_aspect", f"{die_width / die_height:.3f}"),
            ("strip_width_um", f"{strip_width:.2f}"),
            ("partition_um", f"{partition.width:.2f} x {partition.height:.2f}"),
            ("hub_um", f"{hub[0]:.2f} to {hub[1]:.2f}"),
            ("solve_rows_um", f"{solve[0]:.2f} to {solve[1]:.2f}"),
            ("std_cell_area_synth_um2", f"{std_area:.0f}"),
            ("std_cell_area_final_um2", f"{final_area:.0f}"),
            ("free_area_um2", f"{core_area - blocked:.0f}"),
            ("utilization_final_pct", f"{100 * final_area / (core_area - blocked):.1f}"),
        ]
        for name, value in rows:
            report.write(f"{name} {value}\n")

    write_plan(f"{results}/plan.tcl", [
        ("die_area", f"{{0 0 {die_width} {die_height}}}"),
        ("core_area", "{" + " ".join(str(round(v, 3)) for v in core) + "}"),
        ("macros", placements),
        ("pair_channels", channels),
        ("pins", pins),
        ("leg_flops", flop_columns.places),
        # No rows in the channels beside and between the partitions, which carry
        # only wires. A halo of half the channel leaves less than a row there.
        ("row_halo", f"{{{row_halo} {row_halo}}}"),
    ])


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
