#!/usr/bin/env python3
"""Four-state reset simulation of the whole design"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_models import (CLOCK_GATE_MODEL, SIMULATION_PERIOD_NS, SRAM_MODEL, copy_without_fill, lane_defines,  # noqa: E402
                            lane_match, scan_netlist, settings, write_cells, write_top_sources)

ROOT = Path(__file__).resolve().parent.parent
BENCH = Path("tests/reset_4state_tb.sv")
SIMULATOR = Path("tools/sim4_top.sh")
PACKAGES = ("rtl/demap_pkg.sv", "rtl/demap_tables_pkg.sv")
PERIOD_LINE = re.compile(r"^(\s*localparam real CORE_PERIOD_NS = )[0-9.]+;", re.M)

passed = 0
failed = 0


def check(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS  {text}", flush=True)
    else:
        failed += 1
        print(f"FAIL  {text}", flush=True)
    return ok


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


def main():
    try:
        build_folder, lanes, grade, checks = settings()
    except ValueError as error:
        check(False, str(error))
        finish()
    parser = argparse.ArgumentParser(description="Resets from an unknown state, then the first pilot symbols, in four states")
    parser.add_argument("--netlist", help="routed partition netlist to take the place of its RTL (e.g. BUILD/antenna/final.v); "
                        "with --top-netlist, the one in each copy (default BUILD/antenna/final.v)")
    parser.add_argument("--top-netlist", help="routed top netlist to take the place of the whole RTL (e.g. BUILD/demap/final.v)")
    parser.add_argument("--build", help="work folder (default reset_4state_rtl, _netlist or _top in BUILD/checks or CHECKS_DIR)")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of an RTL file, such as a changed copy")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.top_netlist and not args.netlist:
        args.netlist = str(build_folder / "antenna/final.v")
    kind = "netlist" if args.netlist else "rtl"
    build = Path(args.build or checks / f"reset_4state_{'top' if args.top_netlist else kind}")
    print(f"lanes {lanes}, build {build_folder}, work folder {build}"
          + (f", grade {grade}, clk_core {SIMULATION_PERIOD_NS[grade]} ns" if grade else ""), flush=True)
    replaced = dict(item.split("=", 1) for item in args.replace)
    inputs = [BENCH, SIMULATOR, SRAM_MODEL, CLOCK_GATE_MODEL, *map(Path, PACKAGES), *map(Path, replaced.values())]
    if args.netlist:
        inputs.append(Path(args.netlist))
    if args.top_netlist:
        inputs.append(Path(args.top_netlist))
    missing = [str(path) for path in inputs if not path.exists()]
    if not check(not missing, "inputs present" + (f" (missing: {', '.join(missing)})" if missing else "")):
        finish()

    # Hold the partition netlist to the lane count
    if args.netlist:
        ok, text = lane_match(args.netlist, lanes)
        if not check(ok, text):
            finish()
    build.mkdir(parents=True, exist_ok=True)

    # List the sources, packages first, with the netlist in place of the partition's top module
    modules = [path for path in sorted(Path("rtl").glob("*.sv")) if str(path) not in PACKAGES]
    sources = [*PACKAGES]
    if args.top_netlist:
        # The top's netlist with the partition's in each copy: no RTL at all
        print(f"copying {args.top_netlist} and {args.netlist} to {build} without fill and tap cells", flush=True)
        sources, notes, problems = write_top_sources(args.top_netlist, args.netlist, build)
        for note in notes:
            print(note, flush=True)
        if not check(not problems, "netlists form the design" + (f": {'; '.join(problems)}" if problems else "")):
            finish()
        # The bench takes its lane count from the package
        sources += [PACKAGES[0], str(BENCH)]
    elif args.netlist:
        print(f"copying {args.netlist} to {build}", flush=True)
        copy_without_fill(args.netlist, build / "partition.v")
        cells, flops = scan_netlist(build / "partition.v")
        missing = write_cells(cells, build / "cells.v")
        if not check(not missing, f"a model for each of {len(cells)} cells"
                     + (f" (none for {', '.join(missing)})" if missing else "")):
            finish()
        sources += [str(path) for path in modules if path.name != "antenna.sv"]
        sources += [str(build / "cells.v"), str(build / "partition.v")]
        print(f"partition netlist: {len(cells)} cell types, {flops} scan flops", flush=True)
    else:
        sources += [str(path) for path in modules]
    if not args.top_netlist:
        sources += [str(SRAM_MODEL), str(CLOCK_GATE_MODEL), str(BENCH)]
    for original, copy in replaced.items():
        if not check(original in sources, f"{original} replaced by {copy}"):
            finish()
        sources[sources.index(original)] = copy

    # Run the grade's clock in a copy of the bench, whose period is a localparam
    if grade:
        bench_text, count = PERIOD_LINE.subn(rf"\g<1>{SIMULATION_PERIOD_NS[grade]};", Path(sources[-1]).read_text())
        if not check(count == 1, f"clk_core period of {sources[-1]} set to {SIMULATION_PERIOD_NS[grade]} ns in a copy"
                     + ("" if count == 1 else f" ({count} CORE_PERIOD_NS lines)")):
            finish()
        bench_copy = build / BENCH.name
        bench_copy.write_text(bench_text)
        sources[-1] = str(bench_copy)
    file_list = build / "files.f"
    file_list.write_text("\n".join([*lane_defines(lanes, grade), *sources]) + "\n")

    # Simulate
    log = build / "sim.log"
    command = [str(SIMULATOR), "reset_4state_tb", str(file_list), str(build), kind, f"+seed={args.seed}"]
    (build / "sim.cmd").write_text(" ".join(command) + "\n")
    what = "top and partition netlists" if args.top_netlist else kind
    print(f"simulating the {what} in four states{' and zero delay' if kind == 'netlist' else ''}, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as writer:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            writer.write(line)
            if line.startswith(("phase:", "STATUS", "NOISE_LOG", "RESET4")):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    seconds = time.time() - start
    text = log.read_text()
    check(status == 0, f"simulation ended normally ({seconds:.0f} s, exit {status})")

    # Judge the run
    failures = re.findall(r"^RESET4 FAIL .*$", text, re.M)
    summary = re.search(r"^RESET4 transfers (\d+) nonzero (\d+) errors (\d+)", text, re.M)
    check(summary is not None, "bench reached its end")
    check(not failures, f"no unknown control output and no failed step ({len(failures)} reported)")
    for line in failures[:10]:
        print(f"  {line}")
    check(re.search(r"^RESET4 PASS\s*$", text, re.M) is not None, "bench verdict")
    finish()


if __name__ == "__main__":
    main()
