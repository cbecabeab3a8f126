#!/usr/bin/env python3
"""Floorplan check of a placed level"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAM = "fakeram_256x128"
PARTITION = "antenna"
CHANNEL_LIMIT = 12.0
UTILIZATION_TOLERANCE = 2.0
TOP_ORIENTS = {"u_ant0": "R0", "u_ant1": "R0", "u_ant2": "MY", "u_ant3": "MY"}
SIGNAL_TOP = {"antenna": "M6", "demap": "M7"}
SUPPLY_TOP = {"antenna": "M6", "demap": "M9"}
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|hold|input|output|place|clkbuf|clkload)\d+$")


class Check:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def settings(path, lanes):
    # Follow the lane count's branch of each ifeq on LANES
    values = {}
    taking = [True]
    for line in open(path):
        branch = re.match(r"^ifeq \(\$\(LANES\),(\w+)\)", line)
        if branch:
            taking.append(taking[-1] and branch.group(1) == lanes)
        elif line.startswith("else"):
            taking[-1] = taking[-2] and not taking[-1]
        elif line.startswith("endif"):
            taking.pop()
        elif taking[-1]:
            found = re.match(r"^(\w+)\s*\??=\s*(\S*)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, flags=re.M).group(1)
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, flags=re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S).group(1)
    pin_list = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET.*?LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                          r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, flags=re.S)
        if found:
            name, layer, x0, y0, x1, y1, x, y = found.groups()
            center_x = (float(x) + (float(x0) + float(x1)) / 2) / scale
            center_y = (float(y) + (float(y0) + float(y1)) / 2) / scale
            use = re.search(r"\+ USE (\S+)", entry)
            pin_list.append((name.replace("\\", ""), layer, center_x, center_y, use.group(1) if use else "SIGNAL"))
    wires = {}
    for kind in ("NETS", "SPECIALNETS"):
        found = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, flags=re.M | re.S)
        wires[kind] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d|Pad)\b", found.group(1))) if found else set()
    return design, die, rows, components, pin_list, wires


def outline(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, float("-inf")
        for bottom, upper in spans:
            if upper > top:
                covered += upper - max(bottom, top)
                top = upper
        total += covered * (right - left)
    return total


def side(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF of the partition or the top")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow.mk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition abstract")
    parser.add_argument("--netlist", help="netlist of the level, for the pin order (default: synth.v beside the DEF)")
    parser.add_argument("--pin-file", help="committed top pin file (default: the lane count's TOP_PIN_FILE)")
    args = parser.parse_args()

    config = settings(args.settings, os.environ.get("LANES", "2"))
    if args.pin_file is None:
        args.pin_file = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), config["TOP_PIN_FILE"])
    halo = float(config["SRAM_HALO"])
    design, die, rows, components, pin_list, wires = read_def(args.def_file)
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs.append(os.path.join(args.platform, "lef", SRAM + ".lef"))
    sizes = lef_sizes(lefs + args.lef)
    print(f"checking {args.def_file}: level {design}, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"{len(components)} components, {len(pin_list)} pins")
    check = Check()

    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {' '.join(missing)}")
    macros = [c for c in components if c[1] in (SRAM, PARTITION)]
    cells = [c for c in components if c[1] not in (SRAM, PARTITION) and not SKIP.match(c[1])]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)

    # Utilization
    # The target counts the scan netlist, so cells that placement repair added are left out and
    # shown apart.
    netlist_cells = [c for c in cells if not REPAIR.match(c[0])]
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in netlist_cells)
    repair_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells) - cell_area
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (outline(m, sizes) for m in macros)]
    if design == PARTITION:
        free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(halos)
        target = float(config["UTILIZATION"])
        where = "the free core"
    else:
        parts = {c[0]: outline(c, sizes) for c in macros if c[1] == PARTITION}
        west = max(b[2] for b in parts.values() if b[0] < die[2] / 2)
        east = min(b[0] for b in parts.values() if b[0] > die[2] / 2)
        column = (west + halo, core[1], east - halo, core[3])
        clipped = [(max(h[0], column[0]), max(h[1], column[1]), min(h[2], column[2]), min(h[3], column[3]))
                   for h in halos if overlap(h, column) > 0]
        free = (column[2] - column[0]) * (column[3] - column[1]) - union_area(clipped)
        target = float(config["TOP_UTILIZATION"])
        inside = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if column[0] <= c[2] < column[2])
        where = f"the column's free area ({100.0 * inside / (cell_area + repair_area):.0f}% of all cells placed in it)"
    utilization = 100.0 * cell_area / free
    if design == PARTITION:
        ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
        rule = f"target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}"
    else:
        # The die's aspect ratio may widen the column beyond what its target needs, never narrow it.
        ok = utilization <= target + UTILIZATION_TOLERANCE
        rule = f"at most {target + UTILIZATION_TOLERANCE:.0f}"
    check.report("utilization", ok, f"{utilization:.1f}% of {where}, {rule}, "
                 f"with {100.0 * repair_area / free:.1f} points more from repair buffers")
    if design != PARTITION:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        least = float(config["TOP_ASPECT"])
        check.report("outline", least - 0.05 <= aspect <= least + 0.05,
                     f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.3f}:1 with the long side south, "
                     f"target {least} +- 0.05")

    # Macro orientations
    if design == PARTITION:
        # Columns of two start mirrored from the west, and one row starts upright.
        srams = sorted((c for c in macros if c[1] == SRAM), key=lambda c: (c[2], c[3]))
        columns = sorted({round(c[2], 3) for c in srams})
        arrangement = config["SRAM_ARRANGEMENT"]
        first, second = ("MY", "R0") if arrangement == "columns" else ("R0", "MY")
        wrong = [f"{c[0]} {ORIENT[c[4]]}" for c in srams if ORIENT[c[4]] != (first if columns.index(round(c[2], 3)) % 2 == 0 else second)]
        rows_found = len({round(c[3], 3) for c in srams})
        shape = (rows_found == 2 and len(columns) == (len(srams) + 1) // 2) if arrangement == "columns" else rows_found == 1
        check.report("SRAM orientation", not wrong and bool(srams) and shape,
                     f"{len(srams)} SRAMs in {len(columns)} columns and {rows_found} rows ({arrangement}), "
                     f"even columns {first} and odd ones {second}" + (f"; wrong: {', '.join(wrong)}" if wrong else "")
                     + ("" if shape else f"; not the {arrangement} arrangement"))
    else:
        found = {c[0]: ORIENT[c[4]] for c in macros if c[1] == PARTITION}
        wrong = [f"{name} {found.get(name)}" for name, orient in TOP_ORIENTS.items() if found.get(name) != orient]
        check.report("partition orientation", not wrong, "u_ant0 and u_ant1 R0, u_ant2 and u_ant3 MY"
                     + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
        srams = [c for c in macros if c[1] == SRAM]
        wrong = [c[0] for c in srams if ORIENT[c[4]] not in ("R0", "MY")]
        inside = [c[0] for c in srams if not (column[0] <= outline(c, sizes)[0] and outline(c, sizes)[2] <= column[2])]
        check.report("SRAM orientation and column", bool(srams) and not wrong and not inside,
                     f"{len(srams)} SRAMs upright and inside the column" +
                     (f"; wrong: {', '.join(wrong + inside)}" if wrong or inside else ""))

    # Keep-outs
    boxes = [outline(m, sizes) for m in macros]
    crowding = [m[0] for a, m in zip(boxes, macros) for b in boxes if a is not b and overlap(a, b) > 0]
    intruders = [c[0] for c in cells if any(overlap(outline(c, sizes), h) > 1e-6 for h in halos)]
    check.report("halos", not crowding and not intruders,
                 f"no macro overlaps another, and no cell lies within {halo} um of a macro"
                 + (f"; {len(crowding)} macro overlaps, {len(intruders)} cells inside, such as "
                    f"{', '.join((crowding + intruders)[:3])}" if crowding or intruders else ""))

    # Pin sides and order
    netlist = args.netlist or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "synth.v")
    widths = pins.ports(netlist, design)
    placed = {name: (layer, x, y, side(x, y, die)) for name, layer, x, y, use in pin_list if use == "SIGNAL"}
    for edge, layer, buses in pins.PLANS[design]:
        names = [bit for bus in buses for bit in pins.bits(bus, widths[bus])]
        absent = [name for name in names if name not in placed]
        astray = [name for name in names if name in placed and (placed[name][3] != edge or placed[name][0] != layer)]
        along = [placed[name][1] if edge in ("south", "north") else placed[name][2] for name in names if name in placed]
        ordered = all(b > a for a, b in zip(along, along[1:]))
        check.report(f"{edge} pins", not absent and not astray and ordered,
                     f"{len(names)} pins on {layer} in the order {buses[0]} to {buses[-1]}"
                     + (f"; missing {len(absent)}" if absent else "") + (f"; astray {', '.join(astray[:3])}" if astray else "")
                     + ("" if ordered else "; out of order"))
    if design != PARTITION:
        committed = {}
        for line in open(args.pin_file):
            if line.strip() and not line.startswith("#"):
                name, edge, layer, x, y = line.split()
                committed[name] = (layer, float(x), float(y), edge)
        # Compare the position along the edge. The depth differs by half the pin's length.
        moved = [name for name, (layer, x, y, edge) in committed.items()
                 if name not in placed or placed[name][0] != layer or placed[name][3] != edge
                 or abs((placed[name][1] - x) if edge in ("south", "north") else (placed[name][2] - y)) > 0.001]
        check.report("pin file", not moved and len(committed) == len(placed),
                     f"{len(placed)} pins against {len(committed)} in {os.path.basename(args.pin_file)}"
                     + (f"; moved {', '.join(moved[:3])}" if moved else ""))

    # Channels
    if design != PARTITION:
        parts = {c[0]: outline(c, sizes) for c in macros if c[1] == PARTITION}
        gaps = {
            "west channel": parts["u_ant1"][1] - parts["u_ant0"][3],
            "east channel": parts["u_ant3"][1] - parts["u_ant2"][3],
        }
        wide = [f"{name} {gap:.2f}" for name, gap in gaps.items() if not 0 < gap <= CHANNEL_LIMIT]
        check.report("channels", not wide, ", ".join(f"{name} {gap:.2f} um" for name, gap in gaps.items())
                     + f", at most {CHANNEL_LIMIT:.0f}" + (f"; too wide: {', '.join(wide)}" if wide else ""))

        # The south strip may pass the channel limit only by what the die's ratio needs
        strip = {parts["u_ant0"][1] - die[1], parts["u_ant2"][1] - die[1]}
        height = die[3] - die[1]
        grown = (height - max(strip)) * float(config["TOP_ASPECT"]) < die[2] - die[0] - 2.16
        ok = len(strip) == 1 and 0 < max(strip) and (max(strip) <= CHANNEL_LIMIT or grown)
        check.report("south strip", ok, f"{max(strip):.2f} um under both partition rows, at most {CHANNEL_LIMIT:.0f} "
                     f"unless the die's ratio needs more" + ("" if ok else "; too wide or uneven"))

    # Routing layers
    limit = LAYERS.index(SIGNAL_TOP[design])
    high_pins = [name for name, layer, *_ in pin_list if layer in LAYERS and LAYERS.index(layer) > limit]
    high_wires = sorted(layer for layer in wires["NETS"] if LAYERS.index(layer) > limit)
    supply_limit = LAYERS.index(SUPPLY_TOP[design])
    high_supply = sorted(layer for layer in wires["SPECIALNETS"] if LAYERS.index(layer) > supply_limit)
    check.report("routing layers", not high_pins and not high_wires and not high_supply,
                 f"signal pins and wires up to {SIGNAL_TOP[design]}, supply up to {SUPPLY_TOP[design]}"
                 + (f"; above: {', '.join(high_pins[:3] + high_wires + high_supply)}"
                    if high_pins or high_wires or high_supply else ""))

    print(f"{check.failed} of the checks failed" if check.failed else "floorplan checks passed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
