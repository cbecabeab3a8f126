#!/usr/bin/env python3
"""Top-level outline, partition slots and SRAM column"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_report  # noqa: E402
import floorplan  # noqa: E402

ROW_GRID = 2.16
WIDTH_GRID = 0.432
M5_PITCH = 0.048
SRAM = "fakeram_256x128"
PARTITION = "antenna"

# Partition copies: name, column side, row, orientation
# The east copies are mirrored so that every copy's column-facing pins face the top logic.
COPIES = [
    ("u_ant0", "west", "south", "R0"),
    ("u_ant1", "west", "north", "R0"),
    ("u_ant2", "east", "south", "MY"),
    ("u_ant3", "east", "north", "MY"),
]


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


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


def on_m5_grid(value, mirrored):
    # A copy keeps its M5 pins on the top's M5 tracks: R0 copies stand on a multiple of the
    # track pitch, mirrored ones half a pitch off it, since the pins are half a pitch in.
    shift = M5_PITCH / 2 if mirrored else 0.0
    return math.ceil((value - shift) / M5_PITCH - 1e-9) * M5_PITCH + shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target of the logic column (%%)")
    parser.add_argument("--channel", type=float, required=True, help="channel and south strip width (um)")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--aspect", type=float, default=1.2, help="width over height of the die")
    parser.add_argument("--sram-columns", type=int, choices=(1, 2), default=1,
                        help="SRAMs stacked on the column's axis, or in two columns facing across a channel")
    parser.add_argument("--hold-buffers", type=int, default=5, help="hold buffers per SRAM input")
    parser.add_argument("--channel-density", type=float, default=30.0, help="percent")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="an outline to keep (um): the partitions' height must give its height, and the "
                             "column takes the width that they leave, which must hold its logic at the utilization")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libs = [os.path.join(args.platform, "lib/NLDM", name) for name in os.listdir(os.path.join(args.platform, "lib/NLDM"))
            if "_SS_nldm_" in name or name.startswith("fakeram")]
    areas = cell_report.liberty_areas(sorted(libs))
    cell_area = scan_area(args.netlist, areas)
    sram_count = sum(1 for master in cell_report.netlist_cells(args.netlist, areas) if master == SRAM)
    part_width, part_height = lef_size(args.partition_lef, PARTITION)
    sram_width, sram_height = lef_size(os.path.join(args.platform, "lef", SRAM + ".lef"), SRAM)

    # Stack the partitions above the south strip, with one channel between the rows
    south_y = args.channel
    north_y = south_y + part_height + args.channel
    die_height = north_y + part_height + args.margin
    core_height = die_height - 2 * args.margin

    # Size the column for its utilization, over the area left by the SRAMs and all halos
    # A partition too wide for its height leaves the die wider than the aspect ratio. The strip
    # under the partitions then grows, since the channels between them must stay narrow, and the
    # column is sized again over the taller core until the two agree.
    sram_blocked = sram_count * (sram_width + 2 * args.halo) * (sram_height + 2 * args.halo)
    column_cells = cell_area / (args.utilization / 100.0)
    west_x = on_m5_grid(snap_up(args.margin, WIDTH_GRID), mirrored=False)
    column_west = west_x + part_width
    extra = 0.0
    for _ in range(20):
        column_width = (column_cells + sram_blocked) / (core_height + extra) + 2 * args.halo
        if extra == 0.0:
            column_width = max(column_width, args.aspect * die_height - 2 * west_x - 2 * part_width)
        east_x = on_m5_grid(column_west + column_width, mirrored=True)
        die_width = snap_up(east_x + part_width + args.margin, WIDTH_GRID)
        grown = 0.0
        if die_width > args.aspect * die_height + ROW_GRID:
            grown = snap_up(die_width / args.aspect - die_height, ROW_GRID)
        if grown == extra:
            break
        extra = grown
    south_y += extra
    north_y += extra
    die_height += extra
    core_height += extra
    if args.die is not None:
        # Keep the outline: the east copies stand as far east as the margin lets them, on their grid
        keep_width, keep_height = args.die
        if abs(die_height - keep_height) > 1e-6 or extra:
            raise SystemExit(f"the partitions give a die {die_height:.3f} um high, not the {keep_height:.3f} um to keep")
        east_x = math.floor((keep_width - args.margin - part_width - M5_PITCH / 2) / M5_PITCH + 1e-9) * M5_PITCH \
            + M5_PITCH / 2
        need = (column_cells + sram_blocked) / core_height + 2 * args.halo
        if east_x - column_west + 1e-9 < need:
            raise SystemExit(f"the column needs {need:.3f} um at the utilization, over the "
                             f"{east_x - column_west:.3f} um that the outline leaves")
        die_width = keep_width
    column_east = east_x

    slots = []
    for name, side, row, orient in COPIES:
        x = west_x if side == "west" else east_x
        y = south_y if row == "south" else north_y
        slots.append((name, x, y, orient))

    # Stack the SRAMs half south and half north of the channel row
    # The gap between the halves holds the combiner, at the same distance from all four partitions.
    # Each SRAM stands on the 2.16 um grid, so that its M4 pins are on track. In two columns the
    # pin edges face a channel on the column's axis, sized like the partition's channels.
    pitch_y = snap_up(sram_height, ROW_GRID)
    levels = sram_count // (2 * args.sram_columns)
    south_stack = [snap_up(south_y + args.halo, ROW_GRID) + level * pitch_y for level in range(levels)]
    north_top = snap_down(north_y + part_height - args.halo - sram_height, ROW_GRID)
    north_stack = [north_top - level * pitch_y for level in range(sram_count // args.sram_columns - levels)][::-1]
    axis = (column_west + column_east) / 2
    if args.sram_columns == 1:
        sram_channel = 0.0
        columns = [(snap_down(axis - sram_width / 2, 0.054), "MY")]
    else:
        sram_inputs, read_mux = floorplan.sram_interface(args.netlist, areas)
        interface_area = args.hold_buffers * sram_inputs / sram_count * areas[floorplan.HOLD_BUFFER] + read_mux / sram_count
        length = sram_height + 2 * args.halo
        sram_channel = snap_up(2 * interface_area / (args.channel_density / 100.0 * length) + 2 * args.halo, 0.054)
        columns = [(snap_down(axis - sram_channel / 2 - sram_width, 0.054), "MY"),
                   (snap_down(axis + sram_channel / 2, 0.054), "R0")]
    sram_slots = [(x, y, orient) for y in south_stack + north_stack for x, orient in columns]
    gap = (north_stack[0] - args.halo) - (south_stack[-1] + sram_height + args.halo) if north_stack else 0.0

    # Report the column's own utilization
    column_area = (column_east - column_west) * core_height
    column_free = column_area - sram_blocked - 2 * args.halo * core_height
    utilization = 100.0 * cell_area / column_free

    with open(args.tcl, "w") as handle:
        handle.write("# Top floorplan derived from synthesis and the partition abstract\n")
        handle.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        handle.write(f"set core_area {{{args.margin:.3f} {args.margin:.3f} {die_width - args.margin:.3f} "
                     f"{die_height - args.margin:.3f}}}\n")
        handle.write(f"set macro_halo {args.halo}\n")
        handle.write(f"set column {{{column_west:.3f} {column_east:.3f}}}\n")
        handle.write("set partition_slots {\n")
        for name, x, y, orient in slots:
            handle.write(f"  {{{name} {x:.3f} {y:.3f} {orient}}}\n")
        handle.write("}\n")
        handle.write("set sram_slots {\n")
        for x, y, orient in sram_slots:
            handle.write(f"  {{{x:.3f} {y:.3f} {orient}}}\n")
        handle.write("}\n")

    rows = [
        ("standard-cell area of the scan netlist (um2)", f"{cell_area:.1f}"),
        ("partition (um)", f"{part_width:.3f} x {part_height:.3f}"),
        ("SRAMs", f"{sram_count}"),
        ("target column utilization (%)", f"{args.utilization:.1f}"),
        ("die (um)", f"{die_width:.3f} x {die_height:.3f}"),
        ("aspect ratio", f"{die_width / die_height:.3f}"),
        ("column (um)", f"{column_west:.3f} to {column_east:.3f}, {column_east - column_west:.3f} wide"),
        ("channels (um)", f"{args.channel:.3f}"),
        ("south strip (um)", f"{south_y:.3f}"),
        ("SRAM columns and channel (um)", f"{args.sram_columns}, {sram_channel:.3f}"),
        ("combiner gap between SRAM stacks (um)", f"{gap:.3f}"),
        ("column utilization (%)", f"{utilization:.1f}"),
    ]
    width_name = max(len(name) for name, _ in rows)
    with open(args.report, "w") as handle:
        for name, value in rows:
            handle.write(f"{name:<{width_name}}  {value}\n")
    for name, value in rows:
        print(f"report: {name}: {value}")


if __name__ == "__main__":
    main()
