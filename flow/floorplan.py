#!/usr/bin/env python3
"""Partition outline and SRAM cluster from the synthesized netlist"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_report  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16
SRAM = "fakeram_256x128"
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S)
    return float(found.group(1)), float(found.group(2))


def scan_area(netlist, areas):
    area = 0.0
    for master in cell_report.netlist_cells(netlist, areas):
        if cell_report.SKIP.match(master) or master.startswith("fakeram"):
            continue
        swapped = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        area += areas.get(swapped, areas[master])
    return area


def connections(netlist):
    text = open(netlist).read()
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", text, flags=re.M | re.S)
    for master, name, body in instances:
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pins[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
        yield master, name, pins


def sram_interface(netlist, areas):
    sram_inputs, read_nets = 0, set()
    cells = []
    for master, name, pins in connections(netlist):
        if master == SRAM:
            for pin, nets in pins.items():
                if pin == "rd_out":
                    read_nets.update(nets)
                elif pin != "clk":
                    sram_inputs += len(nets)
        elif master in areas:
            cells.append((master, pins))
    read_mux = sum(areas[master] for master, pins in cells
                   if any(net in read_nets for pin, nets in pins.items() if pin != "Y" for net in nets))
    return sram_inputs, read_mux


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, -math.inf
        for bottom, upper in spans:
            if upper <= top:
                continue
            covered += upper - max(bottom, top)
            top = upper
        total += covered * (right - left)
    return total


def columns_of_two(args, sram_count, width, height, interface_area, density):
    bottom = snap_up(args.margin + args.halo, HEIGHT_GRID)
    pitch_y = snap_up(height, HEIGHT_GRID)
    cluster_north = bottom + pitch_y + height + args.halo
    die_height = snap_up(cluster_north + args.margin, HEIGHT_GRID)
    core_height = die_height - 2 * args.margin

    # Size the channels for the SRAM interface of the four SRAMs that face each one
    # Each SRAM input gets its hold buffers there, and each read output its first mux level.
    channel_rows = 4 * interface_area / (density * core_height)
    channel = snap_up(channel_rows + 2 * args.halo, SITE_WIDTH)

    # Place columns of two from the west, pin edges facing across each channel
    # Even columns are mirrored (pins east) and odd ones upright (pins west), so each
    # odd column backs onto the next even one.
    columns = math.ceil(sram_count / 2)
    x = snap_up(args.margin + args.halo, SITE_WIDTH)
    slots = []
    for column in range(columns):
        if column > 0:
            x += width + (channel if column % 2 else 0.0)
            x = snap_up(x, SITE_WIDTH)
        orient = "MY" if column % 2 == 0 else "R0"
        for level in range(2):
            slots.append((round(x, 3), round(bottom + level * pitch_y, 3), orient))
    return slots[:sram_count], x + width + args.halo, core_height, die_height, channel


def one_row(args, sram_count, width, height, interface_area, density):
    # Size each channel for the two SRAMs that face it over their height, and the west channel,
    # between the lone first SRAM's pins and the west edge, for one
    length = height + 2 * args.halo
    channel = snap_up(2 * interface_area / (density * length) + 2 * args.halo, SITE_WIDTH)
    west_channel = snap_up(interface_area / (density * length) + args.halo, SITE_WIDTH)

    # Place the SRAMs in one row from the west, pin edges facing across each channel
    # Even SRAMs are upright (pins west) and odd ones mirrored (pins east), so the first faces the
    # west channel and the last turns its back to the east edge, where the column-facing pins
    # come down over it on M5. The row's y is set once the height is known.
    x = snap_up(args.margin + west_channel, SITE_WIDTH)
    slots = []
    for index in range(sram_count):
        if index > 0:
            x = snap_up(x + width + (channel if index % 2 == 0 else 0.0), SITE_WIDTH)
        slots.append((round(x, 3), None, "R0" if index % 2 == 0 else "MY"))
    return slots, x + width + args.halo, channel


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--hold-buffers", type=int, required=True, help="hold buffers per SRAM input")
    parser.add_argument("--channel-density", type=float, required=True, help="percent")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--die-width", type=float, help="a die width to keep; the logic must fit it at the utilization")
    parser.add_argument("--arrangement", choices=("columns", "row"), default="columns",
                        help="SRAMs in upright columns of two west of the logic, or in one row north of it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libs = [os.path.join(args.platform, "lib/NLDM", name) for name in os.listdir(os.path.join(args.platform, "lib/NLDM"))
            if "_SS_nldm_" in name or name.startswith("fakeram")]
    areas = cell_report.liberty_areas(sorted(libs))
    cell_area = scan_area(args.netlist, areas)
    sram_count = sum(1 for master in cell_report.netlist_cells(args.netlist, areas) if master == SRAM)
    width, height = lef_size(os.path.join(args.platform, "lef", SRAM + ".lef"), SRAM)
    sram_inputs, read_mux = sram_interface(args.netlist, areas)
    hold_area = args.hold_buffers * sram_inputs / sram_count * areas[HOLD_BUFFER]
    interface_area = hold_area + read_mux / sram_count
    density = args.channel_density / 100.0
    if args.arrangement == "columns":
        slots, cluster_east, core_height, die_height, channel = columns_of_two(args, sram_count, width, height, interface_area, density)
    else:
        slots, cluster_east, channel = one_row(args, sram_count, width, height, interface_area, density)

    needed = cell_area / (args.utilization / 100.0)
    if args.arrangement == "columns":
        # Size the logic strip east of the cluster for the utilization over the area left by the macros and halos
        halos = [(sx - args.halo, sy - args.halo, sx + width + args.halo, sy + height + args.halo) for sx, sy, _ in slots]
        blocked = union_area(halos)
        core_width = (needed + blocked) / core_height
        if core_width <= cluster_east - args.margin:
            raise SystemExit(f"the cluster alone is {cluster_east:.1f} um wide, over the {core_width:.1f} um of core")
        die_width = snap_up(core_width + 2 * args.margin, WIDTH_GRID)
        if args.die_width is not None:
            if args.die_width + 1e-9 < die_width:
                raise SystemExit(f"the logic needs a die {die_width:.3f} um wide, over the {args.die_width:.3f} um to keep")
            die_width = args.die_width
        logic = ("logic strip (um)", f"{die_width - args.margin - cluster_east:.3f}")
    else:
        # Size the logic under the row for the utilization, then stand the row on the north edge
        # Each SRAM stands on the 2.16 um grid, so that its M4 pins are on track.
        die_width = snap_up(cluster_east + args.margin, WIDTH_GRID)
        core_width = die_width - 2 * args.margin
        halos = [(sx - args.halo, 0.0, sx + width + args.halo, height + 2 * args.halo) for sx, _, _ in slots]
        blocked = union_area(halos)
        core_height = (needed + blocked) / core_width
        die_height = snap_up(core_height + 2 * args.margin, HEIGHT_GRID)
        core_height = die_height - 2 * args.margin
        row_y = math.floor((die_height - args.margin - args.halo - height) / HEIGHT_GRID + 1e-9) * HEIGHT_GRID
        slots = [(sx, round(row_y, 3), orient) for sx, _, orient in slots]
        halos = [(sx - args.halo, sy - args.halo, sx + width + args.halo, sy + height + args.halo) for sx, sy, _ in slots]
        blocked = union_area(halos)
        if row_y - args.halo <= args.margin:
            raise SystemExit(f"the row alone is {height + 2 * args.halo:.1f} um tall, over the {core_height:.1f} um of core")
        logic = ("logic strip (um)", f"{row_y - args.halo - args.margin:.3f} under the row")
    core = (args.margin, args.margin, die_width - args.margin, die_height - args.margin)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = 100.0 * cell_area / free

    with open(args.tcl, "w") as handle:
        handle.write("# Floorplan derived from synthesis\n")
        handle.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        handle.write(f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
        handle.write(f"set sram_halo {args.halo}\n")
        handle.write("set sram_slots {\n")
        for sx, sy, orient in slots:
            handle.write(f"  {{{sx:.3f} {sy:.3f} {orient}}}\n")
        handle.write("}\n")
        if args.arrangement == "columns":
            handle.write(f"set logic_west {cluster_east:.3f}\n")

    rows = [
        ("standard-cell area of the scan netlist (um2)", f"{cell_area:.1f}"),
        ("SRAMs", f"{sram_count}"),
        ("SRAM area with halos (um2)", f"{blocked:.1f}"),
        ("target utilization (%)", f"{args.utilization:.1f}"),
        ("die (um)", f"{die_width:.3f} x {die_height:.3f}"),
        ("core (um)", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"),
        ("SRAM input pins", f"{sram_inputs}"),
        ("hold buffers per SRAM (um2)", f"{hold_area:.1f}"),
        ("first read mux level (um2)", f"{read_mux:.1f}"),
        ("SRAM channel, pin edge to pin edge (um)", f"{channel:.3f}"),
        ("SRAM cluster east edge (um)", f"{cluster_east:.3f}"),
        logic,
        ("utilization (%)", f"{utilization:.1f}"),
    ]
    width_name = max(len(name) for name, _ in rows)
    with open(args.report, "w") as handle:
        for name, value in rows:
            handle.write(f"{name:<{width_name}}  {value}\n")
    for name, value in rows:
        print(f"report: {name}: {value}")


if __name__ == "__main__":
    main()
