#!/usr/bin/env python3
"""Top-level testbench runs on the routed netlists, in four states and zero delay

The top's routed netlist runs with the partition's routed netlist in each of its copies and
the kit's cell models (fill and tap cells removed), under tools/sim4_top.sh. Each run's
bench checks must pass, and the workload run's FIGURE lines must meet the targets, with the
loop figure equal to the schedule's loop.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_models import (CLOCK_GATE_MODEL, SIMULATION_PERIOD_NS, SRAM_MODEL, case_folder, kit_folder,  # noqa: E402
                            lane_defines, lane_match, settings, signoff_level, write_netlist_checks, write_top_sources)

ROOT = Path(__file__).resolve().parent.parent
BENCH = Path("tb/demap_tb.sv")
PACKAGE = Path("rtl/demap_pkg.sv")
SIMULATOR = Path("tools/sim4_top.sh")
RUNS = ("+case=workload", "+case=overflow")
# Decision loop of the 1.05 GHz schedule, from the prediction at edge 5 to the update's store
# write at edge 25; the grade adds the package's UPDATE_EXTRA
LOOP_BASE = 21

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
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(0 if failed == 0 and passed > 0 else 1)


def run_name(run):
    return re.sub(r"[^A-Za-z0-9_=,.-]", "_", run.lstrip("+").replace(" +", ","))


def delays_line(cells, sources):
    """Say what delays the simulation carries, from the files themselves"""
    text = Path(cells).read_text()
    specify = len(re.findall(r"^\s*specify\b", text, re.M))
    outside = []
    for source in sources:
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", Path(source).read_text(), flags=re.S | re.M)
        body = re.sub(r"//[^\n]*", "", body)
        if re.search(r"#\s*[\d(]", body):
            outside.append(str(source))
    if outside:
        return f"DELAYS not zero: delay statements outside specify blocks in {', '.join(outside)}"
    return (f"DELAYS zero delay: no SDF, {specify} specify blocks in the cell models switched off "
            f"(-nospecify), no other delay in the netlists and models; flops and SRAMs update at clock edges")


def simulate(run, file_list, build, log, env, period_ns):
    """Run one bench run and echo its progress lines; return (exit, seconds)"""
    command = [str(SIMULATOR), "demap_tb", str(file_list), str(build), "netlist", *run.split(),
               f"+period_ns={period_ns}"]
    with open(log.with_suffix(".cmd"), "w") as writer:
        writer.write(" ".join(f"{key}={value}" for key, value in env.items() if key.startswith("SIM4_"))
                     + " " + " ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as writer:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env={**os.environ, **env})
        for line in process.stdout:
            writer.write(line)
            writer.flush()
            if line.startswith(("phase:", "case ", "full-rate", "FIGURE", "BENCH", "note:")) \
                    or "rror" in line[:20]:
                print(f"  [{time.time() - start:6.0f} s] " + line.rstrip(), flush=True)
        status = process.wait()
    return status, time.time() - start


def loop_length(package, grade):
    """Return the schedule's decision loop at a grade, or None without an UPDATE_EXTRA line"""
    match = re.search(r"\bUPDATE_EXTRA\s*=\s*GRADE_1G2\s*\?\s*(\d+)\s*:\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        return None
    return LOOP_BASE + int(match.group(1) if grade else match.group(2))


def judge(run, log, status, seconds, targets, workload, loop_due):
    """Check one run's log against the bench, the targets and the schedule's loop"""
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    bench_fail = re.findall(r"^BENCH FAIL .*$", text, re.M)
    errors = re.findall(r"^.*(?:%Error|^Error|^ERROR|error:).*$", text, re.M)
    verdict = bool(lines) and lines[-1].strip() == "BENCH PASS" and not bench_fail and status == 0
    detail = bench_fail[0] if bench_fail else (errors[0] if errors else (lines[-1] if lines else "empty log"))
    ok = check(verdict, f"{run}: bench checks ({seconds:.0f} s, exit {status})" + ("" if verdict else f": {detail}"))
    if not workload:
        return ok
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    for name, _, _ in targets:
        print(f"FIGURE {name} {figures.get(name, 'missing')}", flush=True)
    for name, limit, above in targets:
        value = figures.get(name)
        if value is None:
            ok &= check(False, f"{run}: FIGURE {name} missing")
            continue
        value = float(value)
        good = value >= limit if above else value <= limit
        ok &= check(good, f"{run}: {name} {value:g} {'>=' if above else '<='} {limit:g}")
    value = figures.get("loop_cycles")
    ok &= check(value is not None and float(value) == loop_due,
                f"{run}: loop_cycles {value or 'missing'} == {loop_due} (schedule)")
    return ok


def read_targets(lanes, grade):
    """Return the top's limits file at a lane count and grade and its bench goals as {figure: (limit, above)}"""
    path = Path(f"signoff/{signoff_level('demap', lanes, grade)}.limits.toml")
    goals = {}
    if not path.exists():
        return path, goals
    for goal in tomllib.loads(path.read_text()).get("goal", []):
        name = goal.get("figure", "")
        if name.startswith("bench_") and ("min" in goal or "max" in goal):
            goals[name[len("bench_"):]] = (float(goal.get("min", goal.get("max"))), "min" in goal)
    return path, goals


def main():
    try:
        build_folder, lanes, grade, checks = settings()
    except ValueError as error:
        check(False, str(error))
        finish()
    parser = argparse.ArgumentParser(description="Run the top-level bench on the routed top with the routed partition")
    parser.add_argument("--top-netlist", default=str(build_folder / "demap/final.v"), help="routed top (default %(default)s)")
    parser.add_argument("--netlist", default=str(build_folder / "antenna/final.v"),
                        help="routed partition, used in each copy (default %(default)s)")
    parser.add_argument("--build", default=str(checks / "gate_bench"), help="work folder (default %(default)s)")
    parser.add_argument("--sources", default=".",
                        help="folder that holds the bench's tb/ and rtl/, such as an ECO's patched copy (default %(default)s)")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help=f"bench run, repeatable (default {' and '.join(RUNS)})")
    parser.add_argument("--min-res-per-cycle", type=float, help="default the goal in the top's limits")
    parser.add_argument("--max-latency", type=float, help="default the goal in the top's limits")
    parser.add_argument("--max-loop", type=float, help="default the goal in the top's limits")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=lanes,
                        help="lane count of the netlists' build, for the bench's package (default LANES or 2)")
    parser.add_argument("--cpus", default=os.environ.get("SIM4_CPUS", "12-13"),
                        help="cores for taskset (default SIM4_CPUS or 12-13)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("SIM4_THREADS", 2)),
                        help="simulation threads (default SIM4_THREADS or 2)")
    args = parser.parse_args()
    os.chdir(ROOT)
    runs = args.run or list(RUNS)
    build = Path(args.build)
    overall = time.time()
    period_ns = SIMULATION_PERIOD_NS[grade]
    print(f"lanes {args.lanes}, build {build_folder}, work folder {build}"
          + (f", grade {grade}, clk_core {period_ns} ns" if grade else ""), flush=True)
    if grade and args.lanes != 2:
        check(False, f"GRADE={grade} is built at two lanes only, not --lanes {args.lanes}")
        finish()

    # Take the targets from the top's limits, unless given
    limits, goals = read_targets(args.lanes, grade)
    given = {"res_per_cycle": args.min_res_per_cycle, "latency_cycles": args.max_latency, "loop_cycles": args.max_loop}
    targets = []
    for name, above in (("res_per_cycle", True), ("latency_cycles", False), ("loop_cycles", False)):
        if given[name] is not None:
            targets.append((name, given[name], above))
        elif goals.get(name, (None, None))[1] == above:
            targets.append((name, goals[name][0], above))
    if len(targets) != 3:
        check(False, f"bench goals in {limits}: found {', '.join(sorted(goals)) or 'none'}")
        finish()
    print(f"targets ({limits} unless given): "
          + ", ".join(f"{name} {'>=' if above else '<='} {limit:g}" for name, limit, above in targets), flush=True)

    # Inputs
    bench = Path(args.sources) / BENCH
    package = Path(args.sources) / PACKAGE
    cases = case_folder(args.lanes)
    inputs = [Path(args.top_netlist), Path(args.netlist), bench, package, SIMULATOR, SRAM_MODEL, CLOCK_GATE_MODEL, cases,
              kit_folder()]
    missing = [str(path) for path in inputs if not path.exists()]
    if not check(not missing, "inputs present" + (f" (missing: {', '.join(missing)})" if missing else "")):
        finish()
    loop_due = loop_length(package, grade)
    if not check(loop_due is not None, f"schedule's loop from {package}"
                 + (f": {loop_due} cycles" if loop_due is not None else ": no UPDATE_EXTRA line")):
        finish()

    # Hold the partition netlist to the lane count
    ok, text = lane_match(args.netlist, args.lanes)
    if not check(ok, text):
        finish()
    build.mkdir(parents=True, exist_ok=True)

    # Drop the simulator's cache of earlier netlists, which a new build is quicker than keeping
    shutil.rmtree(build / "simulator_cache", ignore_errors=True)

    # Netlists without fill, with the cell models
    print(f"copying {args.top_netlist} and {args.netlist} to {build} without fill and tap cells", flush=True)
    start = time.time()
    sources, notes, problems = write_top_sources(args.top_netlist, args.netlist, build)
    for note in notes:
        print(note, flush=True)
    if not check(not problems, f"netlists form the design ({time.time() - start:.0f} s)"
                 + (f": {'; '.join(problems)}" if problems else "")):
        finish()

    # Bind the store and bank checks to the netlists' registers
    checks, notes, problems = write_netlist_checks(build / "top.v", build / "partition.v", build / "netlist_binds.sv")
    for note in notes:
        print(note, flush=True)
    if not check(not problems, "netlist checks bound" + (f": {'; '.join(problems)}" if problems else "")):
        finish()
    file_list = build / "files.f"
    # The bench reads its sizes from the package, which the netlists no longer need
    file_list.write_text("\n".join([*lane_defines(args.lanes, grade), *sources, *checks, str(package.resolve()),
                                    str(bench.resolve())]) + "\n")
    print(delays_line(build / "cells.v", sources), flush=True)

    # Runs, sharing one build cache
    env = {"SIM4_CPUS": args.cpus, "SIM4_THREADS": str(args.threads)}
    for run in runs:
        log = build / f"{run_name(run)}.log"
        print(f"simulating {run} on the netlists, cores {args.cpus}, {args.threads} threads, log {log}", flush=True)
        status, seconds = simulate(run, file_list, build, log, env, period_ns)
        workload = "case=workload" in run
        ok = judge(run, log, status, seconds, targets, workload, loop_due)
        print(f"RUN {'PASS' if ok else 'FAIL'} {run} on the netlists ({seconds:.0f} s)", flush=True)
    print(f"all runs took {time.time() - overall:.0f} s", flush=True)
    finish()


if __name__ == "__main__":
    main()
