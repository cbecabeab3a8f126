#!/usr/bin/env python3
"""Worst flat slack of each partition port group and bus"""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import settings, signoff_level  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARKER = "port-group-slack"
SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]

# Partition ports of each bus that the flat timing reports, as flow/flat_timing.tcl groups them
BUSES = {
    "smp": ["smp_i", "smp_q"],
    "ctl": ["ctl"],
    "cfg": ["cfg"],
    "dec": ["dec"],
    "rst_n": ["rst_n"],
    "mf": ["mf"],
    "loop_cycles": ["loop_cycles"],
    "scan_in": ["scan_in"],
    "scan_out": ["scan_out"],
}

# Derivation of each budget of the partition's sign-off, with the delay it was worked out for, by
# speed grade (empty for the 1.05 GHz block)
# A budget that changes in signoff/antenna.toml or antenna_1g2.toml stops the script until its
# derivation is rewritten.
PERIOD_PS = {"": {"func": 952, "shift": 10000}, "1g2": {"func": 833, "shift": 10000}}
SETUP_UNCERTAINTY_PS = 30
DERIVATIONS = {
    "": {
        ("smp_*", "func"): (700, "380 ps before the top's pins (the specification's sample budget) "
                                 "and 320 ps of buffered top wire to a north copy"),
        ("ctl*", "func"): (570, "60% of the period for the clock-to-output, buffers and wire from the "
                                "top's port register in the column"),
        ("cfg*", "func"): (570, "as ``ctl``"),
        ("dec*", "func"): (570, "as ``ctl``"),
        ("rst_n", "func"): (570, "as ``ctl``"),
        ("mf*", "func"): (570, "60% of the period for the wire and buffers to the top's port register "
                               "in the column"),
        ("loop_cycles*", "func"): (570, "as ``mf``"),
        ("*", "func"): (476, "half the period, as at the top's own scan ports"),
        ("*", "shift"): (3000, "3 ns each way of the 10 ns shift period"),
    },
    "1g2": {
        ("smp_*", "func"): (500, "60% of the period for the clock-to-output, buffers and wire from the "
                                 "top's sample station beside the top's pins"),
        ("ctl*", "func"): (500, "60% of the period for the clock-to-output, buffers and wire from the "
                                "top's port register in the column"),
        ("cfg*", "func"): (500, "as ``ctl``"),
        ("dec*", "func"): (500, "as ``ctl``"),
        ("rst_n", "func"): (500, "as ``ctl``"),
        ("mf*", "func"): (500, "60% of the period for the wire and buffers to the top's port register "
                               "in the column"),
        ("loop_cycles*", "func"): (500, "as ``mf``"),
        ("scan_in*", "func"): (540, "half the period and the top's 124 ps of wire from its west scan pins "
                                    "around the south-west copy"),
        ("*", "func"): (416, "half the period, as at the top's own scan ports"),
        ("*", "shift"): (3000, "3 ns each way of the 10 ns shift period"),
    },
}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def read_summary(path):
    """Return the rows {(bus, mode, corner): (setup, hold)}, the failures and the inputs {path: checksum}"""
    rows, failures, inputs = {}, [], {}
    table = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "FAIL":
            failures.append(line.strip())
        elif words[:2] == ["bus", "width"]:
            table = True
        elif table and len(words) == 6:
            bus, width, setup, hold, corner, mode = words
            rows[(bus, mode, corner)] = (None if setup == "none" else float(setup),
                                         None if hold == "none" else float(hold))
        elif not table and len(words) == 2 and re.fullmatch(r"[0-9a-f]{12}", words[0]):
            inputs[words[1]] = words[0]
    return rows, failures, inputs


def read_paths(path):
    """Return the paths of a session's bus report in order, as (type, slack, start, end)"""
    if not os.path.exists(path):
        return []
    paths = []
    fields = {}
    for line in open(path):
        found = re.match(r"^(Startpoint|Endpoint|Path Type): (\S+)", line)
        if found:
            fields[found.group(1)] = found.group(2)
        found = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            paths.append((fields.get("Path Type"), float(found.group(1)), fields.get("Startpoint"), fields.get("Endpoint")))
            fields = {}
    return paths


def bus_paths(paths, rows, mode, corner):
    """Pair each bus with its worst setup and hold path, in the order the report wrote them"""
    found = {}
    cursor = 0
    for bus in BUSES:
        if (bus, mode, corner) not in rows:
            continue
        setup, hold = rows[(bus, mode, corner)]
        wanted = {"max": setup, "min": hold}
        last = cursor
        for kind, value in wanted.items():
            for index in range(cursor, len(paths)):
                if paths[index][0] == kind and value is not None and abs(paths[index][1] - value) < 0.06:
                    found[(bus, kind)] = paths[index]
                    last = max(last, index + 1)
                    break
        cursor = last
    return found


def budgets(path):
    """Return [(pattern, mode, direction, delay in ps, buses)] for the partition's port budgets"""
    entries = tomllib.load(open(path, "rb")).get("timing", {}).get("port", [])
    result = []
    for mode in ("func", "shift"):
        chosen = {}
        for entry in entries:
            if mode not in entry.get("modes", []):
                continue
            for bus, ports in BUSES.items():
                if any(fnmatch.fnmatchcase(port, entry["name"]) for port in ports):
                    # The most specific pattern names a bus's budget.
                    weight = len(entry["name"].replace("*", ""))
                    if bus not in chosen or weight >= chosen[bus][0]:
                        chosen[bus] = (weight, entry)
        groups = {}
        for bus, (_, entry) in chosen.items():
            groups.setdefault(id(entry), (entry, []))[1].append(bus)
        for entry, members in groups.values():
            directions = [side for side, key in (("in", "input_ns"), ("out", "output_ns")) if key in entry]
            delays = {round(entry[key][1] * 1000) for key in ("input_ns", "output_ns") if key in entry}
            if len(delays) != 1:
                fail(f"{path}: {entry['name']} in {mode} has different input and output budgets")
            result.append((entry["name"], mode, ", ".join(directions), delays.pop(), members))
    return result


def where(rows, buses, mode_list, check, worst):
    sessions = [(mode, corner) for mode, corner in SESSIONS if mode in mode_list
                for bus in buses if (bus, mode, corner) in rows
                and rows[(bus, mode, corner)][check] is not None and abs(rows[(bus, mode, corner)][check] - worst) < 0.05]
    corners = sorted({corner.upper() for _, corner in sessions}, key=["SS", "FF"].index)
    modes = sorted({mode for mode, _ in sessions}, key=["func", "shift"].index)
    mode_text = "both modes" if len(modes) == 2 else modes[0]
    return " and ".join(corners), mode_text


def worst(rows, buses, modes, check):
    values = [rows[(bus, mode, corner)][check] for mode, corner in SESSIONS if mode in modes
              for bus in buses if (bus, mode, corner) in rows]
    if not values or any(value is None for value in values):
        return None
    return min(values)


def worst_session(rows, bus, mode, check):
    """The (mode, corner) of a bus's worst slack in one mode"""
    found = [(rows[(bus, mode, corner)][check], (mode, corner)) for other, corner in SESSIONS
             if other == mode and (bus, mode, corner) in rows and rows[(bus, mode, corner)][check] is not None]
    return min(found)[1] if found else None


def simple_table(headers, rows, wrap=None):
    """An RST simple table; the column named in wrap is wrapped onto continuation lines"""
    wrap_width = 38
    cells = [[str(cell) for cell in row] for row in rows]
    split = []
    for row in cells:
        lines = [row]
        if wrap is not None:
            parts = textwrap.wrap(row[wrap], wrap_width, break_on_hyphens=False) or [""]
            lines = [row[:wrap] + [parts[0]] + row[wrap + 1:]]
            lines += [[""] * wrap + [part] + [""] * (len(row) - wrap - 1) for part in parts[1:]]
        split.append(lines)
    widths = [max([len(headers[i])] + [len(line[i]) for lines in split for line in lines]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for lines in split:
        for line in lines:
            out.append("  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def source_sentence(run, inputs):
    top = next((value for key, value in inputs.items() if key.endswith("demap/final.def")), "unknown")
    partition = next((value for key, value in inputs.items() if key.endswith("antenna/final.def")), "unknown")
    return (f"These slacks come from run ``{run}`` (top ``final.def`` {top}, partition ``final.def`` "
            f"{partition}).")


def cell_name(name):
    """Drop the synthesis suffix of a register's name"""
    return re.sub(r"\$_\w+_$", "", name)


def wrap(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False)


def format_slack(value):
    return "none" if value is None else f"{value:.1f}"


def partition_block(run, rows, inputs, groups, grade):
    table = []
    bus_order = list(BUSES)
    ordered = sorted(groups, key=lambda group: (group[1] == "shift", min(bus_order.index(bus) for bus in group[4])))
    for pattern, mode, direction, delay, members in ordered:
        expected, derivation = DERIVATIONS[grade].get((pattern, mode), (None, None))
        if expected != delay:
            fail(f"the {pattern} budget in {mode} mode is {delay} ps, but its derivation was written for "
                 f"{expected} ps: rewrite it in {os.path.relpath(__file__, ROOT)}")
        inside = PERIOD_PS[grade][mode] - SETUP_UNCERTAINTY_PS - delay
        ports = "every port" if mode == "shift" else ", ".join(f"``{port}``" for bus in members for port in BUSES[bus])
        setup = worst(rows, members, [mode], 0)
        hold = worst(rows, members, [mode], 1)
        setup_text = f"{format_slack(setup)} {where(rows, members, [mode], 0, setup)[0]}" if setup is not None else "none"
        hold_text = f"{format_slack(hold)} {where(rows, members, [mode], 1, hold)[0]}" if hold is not None else "none"
        table.append([ports, direction, f"{mode}", f"{delay} ps", f"{inside} ps", derivation, setup_text, hold_text])
    lines = wrap(source_sentence(run, inputs) + " Each slack is the worst over the four copies, with its corner.")
    lines.append("")
    lines += simple_table(["Ports", "Dir", "Mode", "Budget", "Inside", "Derivation", "Setup (ps)", "Hold (ps)"],
                          table, wrap=5)
    return lines


def bus_block(run, rows, inputs, paths, flat):
    table = []
    for bus in list(BUSES) + ["all"]:
        members = [bus]
        setup = worst(rows, members, ["func", "shift"], 0)
        hold = worst(rows, members, ["func", "shift"], 1)
        if setup is None or hold is None:
            table.append([f"``{bus}``" if bus != "all" else "all paths", "none", "", "none", ""])
            continue
        setup_where = ", ".join(where(rows, members, ["func", "shift"], 0, setup))
        hold_where = ", ".join(where(rows, members, ["func", "shift"], 1, hold))
        table.append(["all paths" if bus == "all" else f"``{bus}``", format_slack(setup), setup_where,
                      format_slack(hold), hold_where])
    lines = wrap(source_sentence(run, inputs) + " A bus's slack is the worst over all paths through its "
                 "partition pins in all four copies.")
    lines.append("")
    lines += simple_table(["Bus", "Setup (ps)", "Where", "Hold (ps)", "Where"], table)

    # Name the worst paths of the design and the tightest bus
    sentences = []
    worst_hold = None
    for check, kind, label, report in ((0, "max", "setup", "setup_paths.txt"), (1, "min", "hold", "hold_paths.txt")):
        value = worst(rows, ["all"], ["func", "shift"], check)
        session = next(((mode, corner) for mode, corner in SESSIONS if ("all", mode, corner) in rows
                        and rows[("all", mode, corner)][check] == value), None)
        found = [path for path in read_paths(os.path.join(flat, *session, report)) if path[0] == kind] if session else []
        if found:
            path = min(found, key=lambda path: path[1])
            worst_hold = path[2:] if kind == "min" else worst_hold
            sentences.append(f"The worst {label} of the whole design, {value:.1f} ps at {session[1].upper()}, "
                             f"runs from ``{cell_name(path[2])}`` to ``{cell_name(path[3])}``.")
    tightest = min(((rows[key][1], key) for key in rows if key[0] in BUSES and rows[key][1] is not None), default=None)
    if tightest is not None:
        value, (bus, mode, corner) = tightest
        path = paths.get((mode, corner), {}).get((bus, "min"))
        if path is not None and path[2:] == worst_hold:
            sentences.append(f"That path belongs to the tightest bus, ``{bus}``.")
        elif path is not None:
            sentences.append(f"The tightest bus is ``{bus}``, with {value:.1f} ps of hold at {corner.upper()}, "
                             f"from ``{cell_name(path[2])}`` to ``{cell_name(path[3])}``.")
    if sentences:
        lines += [""] + wrap(" ".join(sentences))
    return lines


def update(path, name, block):
    text = open(path).read()
    begin = f".. {MARKER}: begin {name}"
    end = f".. {MARKER}: end {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(text):
        fail(f"{path} has no block between '{begin}' and '{end}'")
    new = pattern.sub(lambda _: "\n".join([begin, ""] + block + ["", end]), text)
    if new == text:
        print(f"{path}: {name} table unchanged", flush=True)
        return
    with open(path, "w") as handle:
        handle.write(new)
    print(f"{path}: {name} table written", flush=True)


def main():
    try:
        build, lanes, grade, checks = settings()
    except ValueError as error:
        fail(str(error))
    parser = argparse.ArgumentParser(description="Worst flat slack of each partition port group and bus")
    parser.add_argument("--flat", default=os.path.join(build, "flat"), help="folder of make flat-timing")
    parser.add_argument("--budgets", default=f"signoff/{signoff_level('antenna', lanes, grade)}.toml",
                        help="partition sign-off with the port budgets")
    parser.add_argument("--top-def", default=os.path.join(build, "demap", "final.def"),
                        help="top layout to compare with the reports")
    parser.add_argument("--run", default="(unnamed)", help="run name that the tables cite, such as flat-timing-02")
    parser.add_argument("--update", nargs="*", default=[], metavar="DOC",
                        help="documents whose generated tables are rewritten (doc/physical.rst doc/bus_plan.rst)")
    parser.add_argument("--output", default=os.path.join(checks, "port_groups.txt"), help="tables written for review")
    args = parser.parse_args()
    if args.update and args.run == "(unnamed)":
        parser.error("--update needs --run, the name of the run that the tables cite")
    os.chdir(ROOT)

    # Read the flat timing summary
    summary = os.path.join(args.flat, "flat_timing.txt")
    if not os.path.exists(summary):
        fail(f"no {summary}: run make flat-timing first")
    rows, failures, inputs = read_summary(summary)
    print(f"reading {summary}: {len(rows)} rows, {len(failures)} failures", flush=True)
    for path, value in inputs.items():
        print(f"  {value}  {path}", flush=True)
    problems = list(failures)
    for mode, corner in SESSIONS:
        absent = [bus for bus in list(BUSES) + ["all"] if (bus, mode, corner) not in rows]
        if absent:
            problems.append(f"{mode} {corner}: no row for {', '.join(absent)}")
    negative = [f"{bus} {mode} {corner}" for (bus, mode, corner), values in rows.items()
                if any(value is None or value < 0 for value in values)]
    if negative:
        problems.append(f"negative or missing slack: {', '.join(negative)}")

    # Compare the reports with the current top layout
    recorded = next((value for key, value in inputs.items() if key.endswith("demap/final.def")), None)
    if os.path.exists(args.top_def):
        current = checksum(args.top_def)
        if recorded != current:
            print(f"note: {args.top_def} is now {current}, and the reports are of {recorded}; "
                  "rerun make flat-timing for the current layout", flush=True)
        else:
            print(f"reports are of the current {args.top_def}", flush=True)

    # Find each bus's worst paths
    paths = {}
    for mode, corner in SESSIONS:
        paths[(mode, corner)] = bus_paths(read_paths(os.path.join(args.flat, mode, corner, "bus_paths.txt")),
                                          rows, mode, corner)

    # Report each port group
    groups = budgets(args.budgets)
    for pattern, mode, direction, delay, members in groups:
        setup = worst(rows, members, [mode], 0)
        hold = worst(rows, members, [mode], 1)
        print(f"{pattern} ({mode}, {direction} {delay} ps, buses {' '.join(members)}): "
              f"setup {format_slack(setup)} ps, hold {format_slack(hold)} ps", flush=True)
        for bus in members:
            for check, kind, label in ((0, "max", "setup"), (1, "min", "hold")):
                session = worst_session(rows, bus, mode, check)
                path = paths.get(session, {}).get((bus, kind))
                if path is not None:
                    print(f"  {bus} {label} {path[1]:.2f} ps at {session[1]}: {path[2]} to {path[3]}", flush=True)

    partition = partition_block(args.run, rows, inputs, groups, grade)
    buses = bus_block(args.run, rows, inputs, paths, args.flat)
    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(["partition port groups", ""] + partition + ["", "buses", ""] + buses) + "\n")
    print(f"wrote {args.output}", flush=True)

    # Rewrite the documents' tables
    # The grade's tables have markers of their own (partition_1g2, buses_1g2), so that its figures
    # never overwrite the 1.05 GHz block's.
    if problems and args.update:
        print(f"not rewriting {' '.join(args.update)}, since the reports have problems", flush=True)
        args.update = []
    suffix = f"_{grade}" if grade else ""
    for path in args.update:
        text = open(path).read()
        names = [name for name in ("partition", "buses") if f".. {MARKER}: begin {name}{suffix}" in text]
        if not names:
            fail(f"{path} has no '.. {MARKER}: begin' comment" + (f" for {suffix[1:]}" if suffix else ""))
        for name in names:
            update(path, name + suffix, partition if name == "partition" else buses)

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL port group slack: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {summary}")
        return 1
    print(f"PASS port group slack: {len(groups)} port groups and {len(BUSES)} buses met in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
