#!/usr/bin/env python3
"""Pin file of the top level"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVEL = "demap"

# South pins from the west corner
# The neighbours' floorplans are frozen on this order, so it is written out here in full rather
# than taken from the flow's own pin plan, which placed the pins.
SOUTH_ORDER = [
    ("smp_i0", 32), ("smp_q0", 32),
    ("smp_i1", 32), ("smp_q1", 32),
    ("smp_i2", 32), ("smp_q2", 32),
    ("smp_i3", 32), ("smp_q3", 32),
    ("smp_tag", 12), ("smp_valid", 0),
    ("llr_data", 128), ("llr_tag", 16), ("llr_valid", 0), ("llr_ready", 0),
]
EDGES = {"south": ("M5", 0.48), "west": ("M4", 0.096)}
TOLERANCE = 0.0005

# DEF orientations as a map of a pin shape's corner
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def south_names():
    names = []
    for bus, width in SOUTH_ORDER:
        names += [bus] if width == 0 else [f"{bus}[{bit}]" for bit in range(width)]
    return names


def read_def(path):
    """Return the design, the die box and {pin: (direction, layer, box)} in microns"""
    design, scale, die = None, None, None
    pins = {}
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";":
                parse_pin(statement, pins)
                statement = []
    if design is None or scale is None or die is None or not inside:
        raise SystemExit(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    die = [value / scale for value in die]
    return design, die, {name: (direction, layer, [value / scale for value in box])
                         for name, (direction, layer, box) in pins.items()}


def parse_pin(words, pins):
    name = words[1].replace("\\", "")
    direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
    if "LAYER" not in words:
        return
    at = words.index("LAYER")
    layer = words[at + 1]
    x0, y0, x1, y1 = (float(words[at + i]) for i in (3, 4, 7, 8))
    for keyword in ("FIXED", "PLACED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            break
    else:
        return
    corners = [ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)]
    box = [x + min(c[0] for c in corners), y + min(c[1] for c in corners),
           x + max(c[0] for c in corners), y + max(c[1] for c in corners)]
    pins[name] = (direction, layer, box)


def edge_of(box, die):
    touching = {
        "south": abs(box[1] - die[1]) < TOLERANCE, "west": abs(box[0] - die[0]) < TOLERANCE,
        "north": abs(box[3] - die[3]) < TOLERANCE, "east": abs(box[2] - die[2]) < TOLERANCE,
    }
    found = [edge for edge, ok in touching.items() if ok]
    return found[0] if len(found) == 1 else "inside" if not found else "corner"


def pin_row(name, direction, layer, box, edge, die):
    """x and y where the pin's centre line meets its edge, width along the edge, depth into the die"""
    if edge in ("south", "north"):
        x, y = (box[0] + box[2]) / 2, die[1] if edge == "south" else die[3]
        width, depth = box[2] - box[0], box[3] - box[1]
    else:
        x, y = die[0] if edge == "west" else die[2], (box[1] + box[3]) / 2
        width, depth = box[3] - box[1], box[2] - box[0]
    return {"name": name, "direction": direction, "edge": edge, "layer": layer,
            "x": x, "y": y, "width": width, "depth": depth}


def along(row):
    return row["x"] if row["edge"] in ("south", "north") else row["y"]


def read_placement(path):
    """The flow's pin list: {pin: (edge, layer, x, y)}, in its order"""
    placed = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            name, edge, layer, x, y = line.split()
            placed[name] = (edge, layer, float(x), float(y))
    return placed


def text(rows, source, die):
    south = sum(1 for row in rows if row["edge"] == "south")
    west = sum(1 for row in rows if row["edge"] == "west")
    lines = [
        f"# Generated by flow/pin_file.py from {source}; regenerate it, do not edit",
        f"# {LEVEL}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; {south} south pins on "
        f"{EDGES['south'][0]} from the west corner, then {west} west pins on {EDGES['west'][0]} from the south corner",
        "# x y: where the pin's centre line meets the die edge, in um from the south-west corner",
        "# width along the edge and depth into the die, in um",
        "# pin direction edge layer x y width depth",
    ]
    for row in rows:
        lines.append(f"{row['name']} {row['direction']} {row['edge']} {row['layer']} "
                     f"{row['x']:.3f} {row['y']:.3f} {row['width']:.3f} {row['depth']:.3f}")
    return "\n".join(lines) + "\n"


def body(content):
    return [line for line in content.splitlines() if not line.startswith("#")]


def spacing(rows):
    positions = [along(row) for row in rows]
    return min((b - a for a, b in zip(positions, positions[1:])), default=float("inf"))


def main():
    parser = argparse.ArgumentParser(description="Write and check the pin file of the top level")
    parser.add_argument("def_file", nargs="?", default="build/demap/final.def", help="routed DEF of the top")
    parser.add_argument("--pin-file", default="doc/pins.txt", help="committed pin file")
    parser.add_argument("--placement", default="flow/top_pins.txt", help="the flow's pin list")
    parser.add_argument("--write", action="store_true", help="write the pin file when every check passes")
    args = parser.parse_args()
    os.chdir(ROOT)

    print(f"reading {args.def_file}", flush=True)
    design, die, pins = read_def(args.def_file)
    print(f"{len(pins)} pins on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um", flush=True)
    check = Check()
    check.report("level", design == LEVEL, f"design {design}, expected {LEVEL}")

    rows = [pin_row(name, direction, layer, box, edge_of(box, die), die)
            for name, (direction, layer, box) in pins.items()]
    by_edge = {}
    for row in rows:
        by_edge.setdefault(row["edge"], []).append(row)
    for edge in by_edge:
        by_edge[edge].sort(key=along)

    # Hold the south edge to the fixed order
    expected = south_names()
    south = by_edge.get("south", [])
    found = [row["name"] for row in south]
    wrong = [index for index, (a, b) in enumerate(zip(found, expected)) if a != b]
    detail = f"{len(found)} pins from the west corner, expected {len(expected)} from smp_i0[0] to llr_ready"
    if wrong:
        first = wrong[0]
        detail += (f"; {len(wrong)} out of place, the first at {south[first]['x']:.3f} um holds "
                   f"{found[first]}, expected {expected[first]}")
    elif len(found) != len(expected):
        detail += f"; {len(found) - len(expected):+d} pins"
    check.report("south order", not wrong and found == expected, detail)

    # Check layers and spacing of each edge
    for edge, (layer, pitch) in EDGES.items():
        members = by_edge.get(edge, [])
        astray = [row["name"] for row in members if row["layer"] != layer]
        closest = spacing(members)
        check.report(f"{edge} layer and pitch", members and not astray and closest >= pitch - TOLERANCE,
                     f"{len(members)} pins on {layer}, closest {closest:.3f} um apart (at least {pitch})"
                     + (f"; on other layers: {', '.join(astray[:3])}" if astray else ""))
    others = [f"{row['name']} ({row['edge']})" for row in rows if row["edge"] not in EDGES]
    check.report("other edges", not others, "no pin on the north or east edge or off the edge"
                 + (f"; found {', '.join(others[:3])}" if others else ""))

    # Compare with the flow's pin list
    placed = read_placement(args.placement)
    west_order = [name for name, (edge, *_) in placed.items() if edge == "west"]
    found_west = [row["name"] for row in by_edge.get("west", [])]
    check.report("west order", found_west == west_order,
                 f"{len(found_west)} pins from the south corner against {len(west_order)} in {args.placement}")
    moved = []
    for row in rows:
        entry = placed.get(row["name"])
        if entry is None or entry[0] != row["edge"] or entry[1] != row["layer"]:
            moved.append(row["name"])
        elif abs(along(row) - (entry[2] if row["edge"] in ("south", "north") else entry[3])) > TOLERANCE:
            moved.append(row["name"])
    missing = sorted(set(placed) - {row["name"] for row in rows})
    check.report("placement", not moved and not missing,
                 f"{len(rows)} pins against {len(placed)} in {args.placement}"
                 + (f"; moved {len(moved)}, such as {', '.join(moved[:3])}" if moved else "")
                 + (f"; missing {', '.join(missing[:3])}" if missing else ""))

    # Write the pin file, or hold the committed one to this layout
    ordered = by_edge.get("south", []) + by_edge.get("west", []) + [row for row in rows if row["edge"] not in EDGES]
    content = text(ordered, args.def_file, die)
    old = open(args.pin_file).read() if os.path.exists(args.pin_file) else None
    if args.write:
        if check.failed:
            print(f"not writing {args.pin_file}, since a check failed", flush=True)
        else:
            with open(args.pin_file, "w") as handle:
                handle.write(content)
            changed = "new file" if old is None else \
                "no pin moved" if body(old) == body(content) else "pins changed, compare them before you commit"
            print(f"wrote {args.pin_file}: {len(ordered)} pins, {changed}", flush=True)
    else:
        current = old is not None and body(old) == body(content)
        check.report("pin file", current, f"{args.pin_file} " + (
            "matches this layout" if current else "is missing" if old is None
            else "differs from this layout; rerun with --write once the move is intended"))

    total = check.passed + check.failed
    if check.failed:
        print(f"FAIL pin file of {design}: {check.failed} of {total} checks failed")
        return 1
    print(f"PASS pin file of {design}: {total} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
