#!/usr/bin/env python3
"""Floorplan check of a placed level"""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAM = "fakeram_256x128"
PARTITION = "antenna"
CHANNEL_LIMIT = 12.0
UTILIZATION_TOLERANCE = 2.0
# The spare grid counts the registers at global placement, and repair and legalization move them
# later, so a grid point this close (um) to the reach limit may count either way.
REGISTER_MOVE = 2.0
TOP_ORIENTS = {"u_ant0": "R0", "u_ant1": "R0", "u_ant2": "MY", "u_ant3": "MY"}
SIGNAL_TOP = {"antenna": "M6", "demap": "M7"}
SUPPLY_TOP = {"antenna": "M6", "demap": "M9"}
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF)")
# Once the tree is built, a spare flop hangs on one of its leaf nets
CLOCK_LEAF = re.compile(r"^clknet_leaf_\d+_clk_core$")
SPARE_NAME = re.compile(r"^spare_(\w+)_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
DECAP_NAME = re.compile(r"^decap_(\w+)_(\d+)$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|hold|input|output|place|clkbuf|clkload)\d+$")


class Check:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def settings(path, lanes, grade=""):
    # Follow the branch of the lane count and speed grade in each ifeq or ifneq on LANES or GRADE
    # Each level holds whether its branch is taken and whether an earlier one was. Any other
    # condition only guards an error, so its body is skipped.
    known = {"LANES": lanes, "GRADE": grade}
    values = {}
    levels = [[True, True]]
    for line in re.sub(r"\\\n", " ", open(path).read()).splitlines():
        condition = re.match(r"^(?:else\s+)?(ifeq|ifneq)\s*\(\$\((\w+)\),(\w*)\)\s*$", line)
        understood = bool(condition) and condition.group(2) in known
        holds = understood and (known[condition.group(2)] == condition.group(3)) == (condition.group(1) == "ifeq")
        if line.startswith("else"):
            taking = levels[-2][0] and not levels[-1][1] and (holds if condition else True)
            levels[-1] = [taking, levels[-1][1] or taking]
        elif line.startswith(("ifeq", "ifneq", "ifdef", "ifndef")):
            levels.append([levels[-1][0] and holds, holds or not understood])
        elif line.startswith("endif"):
            levels.pop()
        elif levels[-1][0]:
            found = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = re.sub(r"\s+", " ", found.group(2))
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


def lef_pins(paths, masters):
    # Read the signal pins of the masters and their directions
    pins = {}
    for path in paths:
        text = open(path).read()
        for master in masters:
            name = re.escape(master)
            found = re.search(rf"^MACRO {name}\s*\n(.*?)^END {name}\s*$", text, flags=re.S | re.M)
            if not found:
                continue
            pins[master] = {}
            for pin, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", found.group(1), flags=re.S | re.M):
                use = re.search(r"USE (\w+)", body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[master][pin] = re.search(r"DIRECTION (\w+)", body).group(1)
    return pins


def read_layout(path, with_nets):
    # Read the components with their status, the rows and the nets in database units
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, flags=re.M).group(1)
    rows = [(int(x), int(y), int(x) + int(count) * int(step), orient) for x, y, orient, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, flags=re.M)]
    stated, section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).groups()
    components = {}
    unparsed = []
    for entry in section.split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        else:
            unparsed.append(entry.split()[1] if len(entry.split()) > 1 else entry.strip())
    layout = {"scale": scale, "design": design, "rows": rows, "components": components,
              "stated": int(stated), "unparsed": unparsed, "nets": {}}
    if with_nets:
        stated, section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, flags=re.M | re.S).groups()
        for entry in section.split(";"):
            found = re.match(r"\s*-\s+(\S+)([^+]*)", entry)
            if found:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
                layout["nets"][found.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in connections]
            elif entry.strip():
                unparsed.append(entry.split()[1] if len(entry.split()) > 1 else entry.strip())
        layout["stated_nets"] = int(stated)
    return layout


def cell_box(entry, sizes, scale):
    master, status, x, y, orient = entry
    width, height = (int(round(value * scale)) for value in sizes[master])
    if ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def center(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def holds(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def row_height(rows):
    heights = sorted({row[1] for row in rows})
    return min(b - a for a, b in zip(heights, heights[1:]))


def level_regions(layout, sizes, halo):
    # Derive the logic regions from the core, the macros and the halo, as the placement does
    scale = layout["scale"]
    rows = layout["rows"]
    cx0, cy0 = min(row[0] for row in rows), min(row[1] for row in rows)
    cx1, cy1 = max(row[2] for row in rows), max(row[1] for row in rows) + row_height(rows)
    components = layout["components"]
    regions = []
    if layout["design"] == PARTITION:
        grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                 for b in (cell_box(entry, sizes, scale) for entry in components.values() if entry[0] == SRAM)]
        ux0, uy0 = min(b[0] for b in grown), min(b[1] for b in grown)
        ux1, uy1 = max(b[2] for b in grown), max(b[3] for b in grown)
        least = int(round(2.0 * scale))
        deep = int(round(8.0 * scale))
        for name, box in (("east", (ux1, cy0, cx1, cy1)), ("west", (cx0, cy0, ux0, cy1)),
                          ("north", (ux0, uy1, ux1, cy1)), ("south", (ux0, cy0, ux1, uy0))):
            depth = min(box[2] - box[0], box[3] - box[1])
            if depth >= deep:
                regions.append((f"logic_{name}", box))
            elif depth >= least:
                regions.append((f"edge_{name}", box))

        # Add the channels between the SRAM columns
        spans = sorted(((b[0], b[2]) for b in grown), key=lambda span: span[0])
        reach = spans[0][1]
        index = 0
        for x0, x1 in spans[1:]:
            if x0 - reach >= least:
                regions.append((f"channel_{index}", (reach, uy0, x0, uy1)))
                index += 1
            reach = max(reach, x1)

        # Add the slots over or under the SRAMs of a column
        edges = sorted({edge for b in grown for edge in (b[0], b[2])})
        index = 0
        for x0, x1 in zip(edges, edges[1:]):
            covers = sorted((b[1], b[3]) for b in grown if b[0] < x1 and x0 < b[2])
            if not covers:
                continue
            cursor = uy0
            for y0, y1 in covers + [(uy1, uy1)]:
                if y0 - cursor >= deep and x1 - x0 >= least:
                    regions.append((f"slot_{index}", (x0, cursor, x1, y0)))
                    index += 1
                cursor = max(cursor, y1)
    else:
        parts = [cell_box(entry, sizes, scale) for entry in components.values() if entry[0] == PARTITION]
        middle = (cx0 + cx1) // 2
        west = sorted((b for b in parts if b[2] <= middle), key=lambda b: b[1])
        east = sorted((b for b in parts if b[0] >= middle), key=lambda b: b[1])
        bottom = min(b[1] for b in parts)
        regions.append(("column", (max(b[2] for b in west), bottom, min(b[0] for b in east), cy1)))
        regions.append(("south", (cx0, cy0, cx1, bottom)))
        for side, stack in (("west", west), ("east", east)):
            for lower, upper in zip(stack, stack[1:]):
                regions.append((f"channel_{side}", (lower[0], lower[3], lower[2], upper[1])))
    return regions


def check_entries(check, layout, label):
    stated = f"{layout['stated']} components"
    parsed = len(layout["components"])
    ok = not layout["unparsed"] and parsed == layout["stated"]
    if "stated_nets" in layout:
        stated += f" and {layout['stated_nets']} nets"
        ok = ok and len(layout["nets"]) == layout["stated_nets"]
        parsed = f"{parsed} and {len(layout['nets'])}"
    check.report(f"{label} entries", ok, f"{stated} stated, {parsed} parsed"
                 + (f"; not parsed: {', '.join(layout['unparsed'][:3])}" if layout["unparsed"] else ""))
    return ok


def check_spares(check, config, layout, sizes, lefs, regions, used=None):
    scale = layout["scale"]
    components = layout["components"]
    nets = layout["nets"]
    distance = int(round(float(config["SPARE_DISTANCE"]) * scale))
    pitch = int(round(float(config["SPARE_PITCH"]) * scale))
    tokens = config["SPARE_CELLS"].split()
    tie = config["SPARE_TIE"]
    mix = Counter()
    for master, count in zip(tokens[::2], tokens[1::2]):
        mix[master] += int(count)
    mix[tie] += 1
    boxes = defaultdict(list)
    for name, box in regions:
        boxes[name].append(box)
    summary = {name: {"clusters": 0, "cells": 0, "distance": None, "decap": None, "left": None} for name in boxes}
    used = set(used or ())

    # Parse the names into clusters
    clusters = defaultdict(list)
    wrong = []
    for name, entry in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if found and found.group(1) in boxes and found.group(3) == entry[0].split("_")[0].lower():
            clusters[(found.group(1), int(found.group(2)))].append(name)
        else:
            wrong.append(name)
    cells = sum(len(members) for members in clusters.values())
    check.report("spare names", bool(clusters) and not wrong,
                 f"{cells} spare cells in {len(clusters)} clusters named spare_<region>_<k>_<kind>_<n>, "
                 f"regions {', '.join(boxes)}" + (f"; not parsed: {', '.join(wrong[:3])}" if wrong else "")
                 + ("" if clusters else "; no spare cells"))
    wanted = set(mix) | {components[member][0] for members in clusters.values() for member in members}
    pins = lef_pins(lefs, wanted)
    missing = sorted(master for master in wanted if master not in pins or master not in sizes)
    if missing:
        check.report("spare masters", False, f"no LEF for {', '.join(missing)}")
        return summary

    # Compare each cluster with the planned mix
    odd = [f"spare_{region}_{k}" for (region, k), members in clusters.items()
           if Counter(components[member][0] for member in members) != mix]
    planned = ", ".join(f"{count} {master.split('_')[0]}" for master, count in mix.items() if master != tie)
    check.report("spare mix", bool(clusters) and not odd, f"every cluster holds {planned} and one {tie.split('_')[0]}"
                 + (f"; {len(odd)} clusters differ, such as {', '.join(odd[:3])}" if odd else ""))

    # Check the status and region of each cluster
    outlines = {}
    for key, members in clusters.items():
        cell_boxes = [cell_box(components[member], sizes, scale) for member in members]
        outlines[key] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                         max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
    loose = [member for members in clusters.values() for member in members if components[member][1] != "FIXED"]
    astray = [f"spare_{region}_{k}" for (region, k), box in outlines.items()
              if not any(inside(box, b) for b in boxes[region])]
    check.report("spare placement", bool(clusters) and not loose and not astray,
                 "every spare cell FIXED and every cluster inside its region"
                 + (f"; not FIXED: {', '.join(loose[:3])}" if loose else "")
                 + (f"; outside: {', '.join(astray[:3])}" if astray else ""))

    # Check the tie nets, the open outputs and the clocks
    clock = next((net for net, connections in nets.items() if ("PIN", "clk_core") in connections), None)
    joined = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                joined[(instance, pin)].append(net)
    off_tie, driving, unclocked, intruders, flops = [], [], [], [], 0
    idle_used = []
    for (region, k), members in clusters.items():
        tie_net = f"spare_{region}_{k}_low"
        expected = set()
        for member in members:
            master = components[member][0]

            # Hold a spare that a metal-only change used to its output only
            if member in used:
                outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
                if not any(joined.get((member, pin)) for pin in outputs):
                    idle_used.append(member)
                continue
            for pin, direction in pins[master].items():
                on = joined.get((member, pin), [])
                if pin == "CLK":
                    flops += 1
                    if clock is None or len(on) != 1 or not (on[0] == clock or CLOCK_LEAF.match(on[0])):
                        unclocked.append(f"{member}/CLK")
                elif direction == "INPUT" or master == tie:
                    expected.add((member, pin))
                    if on != [tie_net]:
                        off_tie.append(f"{member}/{pin}")
                elif on:
                    driving.append(f"{member}/{pin}")
        intruders += [f"{instance}/{pin} on {tie_net}" for instance, pin in nets.get(tie_net, [])
                      if (instance, pin) not in expected]
    ghosts = sorted({f"{instance}/{pin}" for instance, pin in joined if instance not in components})
    tie_nets = {f"spare_{region}_{k}_low" for region, k in clusters}
    stray = sorted(net for net in nets if net.startswith("spare_") and net not in tie_nets)
    check.report("spare ties", bool(clusters) and not (off_tie or driving or intruders or stray or ghosts),
                 f"{len(clusters)} tie nets, each holding every input of its own cluster and nothing else, "
                 f"outputs open" + (f"; inputs elsewhere: {', '.join(off_tie[:3])}" if off_tie else "")
                 + (f"; others on a tie net: {', '.join(intruders[:3])}" if intruders else "")
                 + (f"; outputs connected: {', '.join(driving[:3])}" if driving else "")
                 + (f"; nets of no cluster: {', '.join(stray[:3])}" if stray else "")
                 + (f"; pins of missing cells: {', '.join(ghosts[:3])}" if ghosts else ""))
    if used:
        unknown = sorted(name for name in used if name not in components or not SPARE_NAME.match(name))
        check.report("used spares", not unknown and not idle_used,
                     f"{len(used)} spare cells listed as used, each driving a net"
                     + (f"; not spare cells of this layout: {', '.join(unknown[:3])}" if unknown else "")
                     + (f"; output open: {', '.join(idle_used[:3])}" if idle_used else ""))
        for (region, k), members in clusters.items():
            gates = [m for m in members if not components[m][0].startswith(("SDF", tie.split("_")[0]))]
            left = summary[region]["left"] or 0
            summary[region]["left"] = left + sum(1 for m in gates if m not in used)
    check.report("spare clocks", clock is not None and flops > 0 and not unclocked,
                 f"{flops} spare flops clocked by the net of port clk_core or a leaf of its tree"
                 + ("" if clock else "; no net on clk_core") + ("" if flops else "; no spare flops")
                 + (f"; elsewhere: {', '.join(unclocked[:3])}" if unclocked else ""))

    # Count the grid points with a register in reach
    registers = [center(cell_box(entry, sizes, scale)) for name, entry in components.items()
                 if REGISTER.match(entry[0]) and not name.startswith("spare_")]
    move = int(round(REGISTER_MOVE * scale))
    least, most = Counter(), Counter()
    pitches = {}
    for name, (x0, y0, x1, y1) in regions:
        columns = max(1, math.ceil((x1 - x0) / pitch))
        grid_rows = max(1, math.ceil((y1 - y0) / pitch))
        pitches[name] = f"{(x1 - x0) / columns / scale:.1f} x {(y1 - y0) / grid_rows / scale:.1f}"
        for j in range(grid_rows):
            for i in range(columns):
                px = x0 + int((i + 0.5) * (x1 - x0) / columns)
                py = y0 + int((j + 0.5) * (y1 - y0) / grid_rows)
                nearest = min((abs(x - px) + abs(y - py) for x, y in registers), default=None)
                if nearest is not None:
                    least[name] += nearest <= distance - move
                    most[name] += nearest <= distance + move

    # Measure each register's distance to the nearest cluster
    centres = [center(box) for box in outlines.values()]
    farthest = defaultdict(int)
    counted = Counter()
    for x, y in registers:
        region = next((name for name, box in regions if holds(box, x, y)), None)
        counted[region] += 1
        if centres:
            farthest[region] = max(farthest[region], min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    limit = float(config["SPARE_DISTANCE"])
    for name in boxes:
        found = sum(1 for region, k in clusters if region == name)
        summary[name].update(clusters=found, cells=sum(len(m) for (region, k), m in clusters.items() if region == name))
        empty = not found and not counted[name]
        planned = f"{least[name]}" if least[name] == most[name] else f"{least[name]} to {most[name]}"
        check.report(f"spares in {name}", least[name] <= found <= most[name] and (found > 0 or not counted[name])
                     and not empty, f"{found} clusters for {planned} grid points at a pitch of {pitches[name]} um "
                     f"with a register within {limit:g} +- {REGISTER_MOVE:g} um"
                     + ("; no registers and no clusters" if empty else "")
                     + ("; registers but no clusters" if counted[name] and not found else ""))
        reach = farthest[name] / scale
        if counted[name] and centres:
            summary[name]["distance"] = reach
        check.report(f"spare reach in {name}", bool(centres) and (reach <= limit) and not empty,
                     f"{counted[name]} registers, the farthest {reach:.1f} um from a cluster centre, at most {limit:g}"
                     + ("" if centres else "; no clusters to measure"))
    if counted[None]:
        print(f"info  registers outside every region: {counted[None]}, the farthest "
              f"{farthest[None] / scale:.1f} um from a cluster centre")
    else:
        print("info  registers outside every region: none")
    return summary


def check_chains(check, path):
    if not os.path.isfile(path):
        check.report("scan chains", False, f"no file {path}")
        return
    elements, unparsed, chains = [], [], set()
    for line in open(path):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0].isdigit() and fields[1:2] and fields[1].isdigit() and (
                len(fields) == 3 or (len(fields) == 6 and fields[3:5] == ["partition", "chain"])):
            elements.append(fields[2].replace("\\", ""))
            chains.add(fields[0])
        else:
            unparsed.append(line.strip())
    spares = [name for name in elements if name.startswith("spare_")]
    check.report("scan chains", bool(elements) and not unparsed and not spares,
                 f"{len(elements)} elements in {len(chains)} chains of {os.path.basename(path)}, no spare flop among them"
                 + (f"; spare flops: {', '.join(spares[:3])}" if spares else "")
                 + (f"; not parsed: {unparsed[0][:60]}" if unparsed else "") + ("" if elements else "; no elements"))


def check_decaps(check, config, path, design, sizes, halo, summary):
    if not os.path.isfile(path):
        check.report("decap", False, f"no file {path}")
        return
    routed = read_layout(path, False)
    print(f"checking {path}: level {routed['design']}, {len(routed['components'])} components")
    if not check_entries(check, routed, "routed DEF") or routed["design"] != design:
        check.report("decap", False, f"the routed DEF is of {routed['design']} and placed of {design}"
                     if routed["design"] != design else "not checked, entries of the routed DEF not parsed")
        return
    components = routed["components"]
    missing = sorted({entry[0] for entry in components.values() if entry[0] not in sizes})
    masters = config["DECAP_CELLS"].split()
    missing += [master for master in masters if master not in sizes]
    if missing:
        check.report("decap", False, f"no LEF size for {' '.join(missing[:5])}")
        return
    scale = routed["scale"]
    grow = int(round(halo * scale))
    regions = level_regions(routed, sizes, grow)
    boxes = defaultdict(list)
    for name, box in regions:
        boxes[name].append(box)

    # Collect the taken spans and keep-outs on each row
    keepouts = []
    taken = defaultdict(list)
    logic = defaultdict(list)
    for name, entry in components.items():
        box = cell_box(entry, sizes, scale)
        if entry[0] in (SRAM, PARTITION):
            keepouts.append((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
            continue
        taken[box[1]].append((box[0], box[2]))
        if not name.startswith("decap_"):
            logic[box[1]].append((box[0], box[2]))

    # Find the row gaps
    # A gap runs between two cells or a cell and the row end. Narrow ones are kept only for the
    # decap cells, to find the gap that each was put in.
    height = row_height(routed["rows"])

    def gaps(spans, narrowest):
        found = []
        for x0, y, x1, orient in routed["rows"]:
            cursor = x0
            for left, right in sorted(spans.get(y, [])) + [(x1, x1)]:
                if left > cursor and min(left, x1) - cursor >= narrowest:
                    gap = (cursor, y, min(left, x1), y + height)
                    if not any(gap[0] < k[2] and k[0] < gap[2] and gap[1] < k[3] and k[1] < gap[3] for k in keepouts):
                        region = next((name for name, box in regions if holds(box, *center(gap))), None)
                        found.append((region, gap))
                cursor = max(cursor, right)
        return found

    # Check the name and status of each decap cell, and that it lies in its region and in a row gap
    holes = defaultdict(list)
    for _, gap in gaps(logic, 1):
        holes[gap[1]].append((gap[0], gap[2]))
    area = defaultdict(int)
    wrong, loose, astray, outside = [], [], [], []
    for name, entry in components.items():
        if not name.startswith("decap_") and entry[0] not in masters:
            continue
        found = DECAP_NAME.match(name)
        if not found or entry[0] not in masters or found.group(1) not in boxes:
            wrong.append(name)
            continue
        box = cell_box(entry, sizes, scale)
        if entry[1] != "FIXED":
            loose.append(name)
        if not any(x0 <= box[0] and box[2] <= x1 for x0, x1 in holes[box[1]]):
            astray.append(name)
        if not any(inside(box, b) for b in boxes[found.group(1)]):
            outside.append(name)
        area[found.group(1)] += (box[2] - box[0]) * (box[3] - box[1])
    count = sum(1 for name in components if name.startswith("decap_"))
    check.report("decap cells", count > 0 and not (wrong or loose or astray or outside),
                 f"{count} cells named decap_<region>_<n>, FIXED, in a row gap clear of the halos and inside their region"
                 + (f"; not parsed: {', '.join(wrong[:3])}" if wrong else "")
                 + (f"; not FIXED: {', '.join(loose[:3])}" if loose else "")
                 + (f"; not in a row gap: {', '.join(astray[:3])}" if astray else "")
                 + (f"; outside their region: {', '.join(outside[:3])}" if outside else ""))

    # Count the free sites of each region
    # Gaps narrower than the smallest decap cell are left out, and a gap that crosses a region's
    # edge counts in each region by part, as the insertion does both.
    smallest = min(int(round(sizes[master][0] * scale)) for master in masters)
    free = defaultdict(int)
    for _, gap in gaps(taken, smallest):
        for name, box in regions:
            if gap[1] < box[1] or gap[3] > box[3]:
                continue
            width = min(gap[2], box[2]) - max(gap[0], box[0])
            if width >= smallest:
                free[name] += width

    # Compare the decap share of each region with the plan
    least = float(config["DECAP_SHARE"]) - 1
    for name in boxes:
        decap = area[name] / scale / scale
        spare = free[name] * height / scale / scale
        share = 100.0 * decap / (decap + spare) if decap + spare > 0 else 0.0
        check.report(f"decap in {name}", decap + spare > 0 and share >= least,
                     f"{decap:.1f} um2 of decap and {spare:.1f} um2 of free sites, {share:.1f}% decap, at least {least:g}"
                     + ("" if decap + spare > 0 else "; no decap and no free sites"))
        if name in summary:
            summary[name]["decap"] = decap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF of the partition or the top")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow.mk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition abstract")
    parser.add_argument("--netlist", help="netlist of the level, for the pin order (default: synth.v beside the DEF)")
    parser.add_argument("--pin-file", help="committed top pin file (default: the lane count's TOP_PIN_FILE)")
    parser.add_argument("--chains", help="scan_chains.txt of the stitched level, to keep the spare flops out")
    parser.add_argument("--routed", help="routed DEF of the level before fill, for the decap")
    parser.add_argument("--used", help="list of the spare cells that a metal-only change used, one name a line")
    args = parser.parse_args()

    lanes, grade = os.environ.get("LANES", "2"), os.environ.get("GRADE", "")
    if grade not in ("", "1g2") or (grade and lanes != "2"):
        raise SystemExit(f"GRADE is empty or 1g2, and 1g2 is built at two lanes only (GRADE={grade}, LANES={lanes})")
    config = settings(args.settings, lanes, grade)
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

    # Spare cells
    needed = [key for key in ("SPARE_CELLS", "SPARE_TIE", "SPARE_PITCH", "SPARE_DISTANCE", "DECAP_CELLS", "DECAP_SHARE")
              if not config.get(key)]
    if needed:
        check.report("spare settings", False, f"no {', '.join(needed)} in {args.settings}")
    else:
        layout = read_layout(args.def_file, True)
        regions = level_regions(layout, sizes, int(round(halo * layout["scale"])))
        check_entries(check, layout, "placed DEF")
        used = None
        if args.used:
            try:
                used = [line.strip() for line in open(args.used) if line.strip()]
            except OSError as error:
                check.report("used spares", False, f"no list of used spares: {error}")
                used = []
        summary = check_spares(check, config, layout, sizes, lefs + args.lef, regions, used)

        # Check the scan chains and the decap
        if args.chains:
            check_chains(check, args.chains)
        if args.routed:
            check_decaps(check, config, args.routed, design, sizes, halo, summary)

        # Summarize each region
        for name, figures in summary.items():
            reach = "no registers" if figures["distance"] is None else f"{figures['distance']:.1f} um"
            decap = "not checked" if figures["decap"] is None else f"{figures['decap']:.1f} um2"
            left = "" if figures["left"] is None else f", {figures['left']} spare gates left"
            print(f"region {name}: {figures['clusters']} clusters, {figures['cells']} spare cells{left}, "
                  f"largest register distance {reach}, decap {decap}")

    print(f"{check.failed} of the checks failed" if check.failed else "floorplan checks passed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
