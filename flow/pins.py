#!/usr/bin/env python3
"""Pin order and positions of a level"""

import argparse
import re

TRACK = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
OFFSET = {"M4": 0.012, "M5": 0.012, "M6": 0.016, "M7": 0.016}

# Edge, layer, and the buses in order from the edge's start (west or south)
PLANS = {
    "antenna": [
        ("south", "M5", ["smp_i", "smp_q"]),
        ("east", "M4", ["mf", "dec", "ctl", "rst_n", "clk_core", "cfg", "loop_cycles",
                        "scan_en", "scan_in", "scan_out"]),
    ],
    "demap": [
        ("south", "M5", ["smp_i0", "smp_q0", "smp_i1", "smp_q1", "smp_i2", "smp_q2", "smp_i3", "smp_q3",
                         "smp_tag", "smp_valid", "llr_data", "llr_tag", "llr_valid", "llr_ready"]),
        ("west", "M4", ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack",
                        "rst_reg_n", "rst_core_n", "clk_reg", "clk_core", "scan_en", "scan_in", "scan_out"]),
    ],
}


def ports(netlist, top):
    text = open(netlist).read()
    body = re.search(rf"module {top}\b.*?;(.*?)endmodule", text, flags=re.S).group(1)
    widths = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            widths[name.strip()] = None if msb == "" else (int(msb), int(lsb))
    return widths


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def on_track(value, layer):
    pitch, offset = TRACK[layer], OFFSET[layer]
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--south-end", type=float, default=None, help="east end of the south pins")
    parser.add_argument("--pitch", type=float, default=0.48)
    parser.add_argument("--edge-pitch", action="append", default=[], metavar="EDGE=PITCH",
                        help="pin pitch of one edge")
    parser.add_argument("--edge-center", action="append", default=[], metavar="EDGE=POSITION",
                        help="centre of one edge's pins")
    parser.add_argument("--start", action="append", default=[], metavar="BUS=POSITION",
                        help="position of a bus's first pin; the buses after it follow on")
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", help="pin file: name, edge, layer and position, one pin a line")
    args = parser.parse_args()
    edge_pitch = {edge: float(value) for edge, value in (item.split("=") for item in args.edge_pitch)}
    edge_center = {edge: float(value) for edge, value in (item.split("=") for item in args.edge_center)}
    starts = {bus: float(value) for bus, value in (item.split("=") for item in args.start)}

    widths = ports(args.netlist, args.level)
    die_width, die_height = args.die
    placed = set()
    lines = []
    table = []
    for edge, layer, buses in PLANS[args.level]:
        names = [bit for bus in buses for bit in bits(bus, widths[bus])]
        placed.update(bus for bus in buses)
        pitch = edge_pitch.get(edge, args.pitch)
        span = pitch * (len(names) - 1)
        length = max(die_width if edge == "south" else die_height, 1.0)
        if edge == "south" and args.south_end is not None:
            start = args.south_end - span
        elif edge in edge_center:
            start = edge_center[edge] - span / 2
        else:
            start = (length - span) / 2

        # Walk the buses in order, jumping ahead to a bus's own start where one is given
        positions = []
        for bus in buses:
            for bit in bits(bus, widths[bus]):
                if bit == bits(bus, widths[bus])[0] and bus in starts:
                    if positions and starts[bus] < positions[-1] + pitch - 1e-6:
                        raise SystemExit(f"{bus} starts at {starts[bus]:.3f} um, over the pins before it")
                    positions.append(starts[bus])
                else:
                    positions.append(positions[-1] + pitch if positions else start)
        start, span = positions[0], positions[-1] - positions[0]
        if start < 1.0 or start + span > length - 1.0:
            raise SystemExit(f"{len(names)} pins do not fit the {edge} edge at a pitch of {pitch}")
        for name, position in zip(names, positions):
            along = on_track(position, layer)
            if edge == "south":
                x, y, size = along, 0.0, (0.024, 0.24)
            elif edge == "east":
                x, y, size = die_width, along, (0.24, 0.024)
            else:
                x, y, size = 0.0, along, (0.24, 0.024)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
            table.append(f"{name} {edge} {layer} {x:.3f} {y:.3f}")
        print(f"report: {edge} edge: {len(names)} pins on {layer}, {start:.1f} to {start + span:.1f} um")

    missing = sorted(set(widths) - placed)
    if missing:
        raise SystemExit(f"ports without a side: {' '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# pin edge layer x y\n")
            handle.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
