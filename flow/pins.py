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
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    widths = ports(args.netlist, args.level)
    die_width, die_height = args.die
    placed = set()
    lines = []
    for edge, layer, buses in PLANS[args.level]:
        names = [bit for bus in buses for bit in bits(bus, widths[bus])]
        placed.update(bus for bus in buses)
        span = args.pitch * (len(names) - 1)
        length = max(die_width if edge == "south" else die_height, 1.0)
        if edge == "south" and args.south_end is not None:
            start = args.south_end - span
        else:
            start = (length - span) / 2
        if start < 1.0 or start + span > length - 1.0:
            raise SystemExit(f"{len(names)} pins do not fit the {edge} edge at a pitch of {args.pitch}")
        for index, name in enumerate(names):
            along = on_track(start + index * args.pitch, layer)
            if edge == "south":
                x, y, size = along, 0.0, (0.024, 0.24)
            elif edge == "east":
                x, y, size = die_width, along, (0.24, 0.024)
            else:
                x, y, size = 0.0, along, (0.24, 0.024)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
        print(f"report: {edge} edge: {len(names)} pins on {layer}, {start:.1f} to {start + span:.1f} um")

    missing = sorted(set(widths) - placed)
    if missing:
        raise SystemExit(f"ports without a side: {' '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
