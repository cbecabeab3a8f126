#!/usr/bin/env python3
"""Cell report of a netlist or DEF"""

import argparse
import glob
import gzip
import os
import re
import sys

VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
FLOP = re.compile(r"^(DFF|SDF)")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def netlist_cells(path, areas):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, flags=re.M)
    return [master for master, _ in masters if master in areas]


def def_cells(path):
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.append(found.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="structural Verilog or DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--output")
    args = parser.parse_args()

    libs = glob.glob(os.path.join(args.platform, "lib/NLDM/*_SS_nldm_*.lib*"))
    libs += glob.glob(os.path.join(args.platform, "lib/NLDM/fakeram_*.lib"))
    areas = liberty_areas(sorted(libs))
    if args.design.endswith(".def"):
        masters = def_cells(args.design)
    else:
        masters = netlist_cells(args.design, areas)

    # Count standard cells by threshold
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    cells = flops = macros = 0
    cell_area = macro_area = 0.0
    for master in masters:
        if SKIP.match(master):
            continue
        if master.startswith("fakeram"):
            macros += 1
            macro_area += areas.get(master, 0.0)
            continue
        cells += 1
        cell_area += areas.get(master, 0.0)
        if FLOP.match(master):
            flops += 1
        for suffix, vt in VT_SUFFIX.items():
            if master.endswith("_ASAP7_75t" + suffix):
                counts[vt] += 1

    slvt = 100.0 * counts["SLVT"] / max(cells, 1)
    rows = [
        ("standard cells", f"{cells}"),
        ("standard-cell area (um2)", f"{cell_area:.1f}"),
        ("flops", f"{flops}"),
        ("RVT cells", f"{counts['RVT']}"),
        ("LVT cells", f"{counts['LVT']}"),
        ("SLVT cells", f"{counts['SLVT']}"),
        ("SLVT share (%)", f"{slvt:.1f}"),
        ("macros", f"{macros}"),
        ("macro area (um2)", f"{macro_area:.1f}"),
    ]
    width = max(len(name) for name, _ in rows)
    report = "\n".join(f"{name:<{width}}  {value}" for name, value in rows) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    if slvt > args.slvt_max:
        print(f"SLVT share {slvt:.1f}% is over {args.slvt_max:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
