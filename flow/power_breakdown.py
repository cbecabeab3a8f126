#!/usr/bin/env python3
"""Power breakdown of one sign-off run at the workload, by group and by SRAM

Reads the run's report (power figures), its instance table (power/instances.tsv) and the activity
that the power was computed with (activity/activity.tcl), and the fixed power that the
configuration adds to each SRAM (power.macro_mw of the included limits). Prints:
  - the sign-off figures: total, clock network, registers, combinational logic, macros,
    and internal, switching and leakage power;
  - the macro figure split into the SRAMs' Liberty power, the fixed SRAM adder and the
    hardened partitions (their own runs' figures);
  - for each SRAM, the workload cycles in which it is clocked and in which its chip enable is
    high, and the power of its Liberty view.
Every figure that it can't find stops it with an error: nothing is read as zero.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

SRAM = "fakeram_256x128"
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(text):
    raise SystemExit(f"power_breakdown: {text}")


def fixed_macro_mw(config):
    """The fixed power added to each SRAM, from the configuration and the files that it includes"""
    found = None
    todo = [Path(config)]
    while todo:
        path = todo.pop()
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        todo += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        value = data.get("power", {}).get("macro_mw", {}).get(SRAM)
        if value is not None:
            found = float(value)
    if found is None:
        fail(f"no power.macro_mw.{SRAM} in {config} or its includes")
    return found


def read_figures(run):
    """The power check's figures from the run's report"""
    report = json.loads((run / "report.json").read_text())
    power = report.get("checks", {}).get("power", {}).get("figures", {})
    figures = {}
    for key in FIGURES:
        if key not in power or power[key].get("value") is None:
            fail(f"no figure {key} in {run / 'report.json'}")
        figures[key] = float(power[key]["value"])
    return figures


def read_instances(run):
    """Power of each SRAM in mW, and the cell of each hardened partition, from the instance table"""
    srams = {}
    blocks = {}
    spares = {"count": 0, "total_w": 0.0, "leakage_w": 0.0}
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"].startswith("spare_"):
                spares["count"] += 1
                spares["total_w"] += float(row["total_w"])
                spares["leakage_w"] += float(row["leakage_w"])
            if row["cell"] == SRAM:
                srams[row["instance"]] = {key: float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
            elif not row["cell"].endswith("_ASAP7_75t_R") and not re.search(r"_ASAP7_75t_(L|SL)$", row["cell"]):
                blocks[row["instance"]] = row["cell"]
    if not srams:
        fail(f"no {SRAM} in {run / 'power' / 'instances.tsv'}")
    return srams, blocks, spares


def read_activity(path, strict=False):
    """Transition density (per second) and duty of each pin, by the name that the run gives it

    With strict set, an activity line that does not parse stops it.
    """
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                if not strict:
                    raise
                fail(f"{path} line {number} does not parse: {line}")
        elif strict and line.startswith('set "::so::activity('):
            fail(f"{path} line {number} does not parse: {line}")
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/antenna")
    parser.add_argument("config", help="the run's configuration, such as signoff/antenna.toml")
    parser.add_argument("--period-ns", type=float, default=0.952, help="clk_core period (default %(default)s)")
    args = parser.parse_args()
    run = Path(args.run)

    figures = read_figures(run)
    cycles = figures["workload_ns"] / args.period_ns
    adder = fixed_macro_mw(args.config)

    # Instance power by kind
    srams, blocks, spares = read_instances(run)
    activity = read_activity(run / "activity" / "activity.tcl")

    sram_liberty = sum(item["total_w"] for item in srams.values())
    sram_fixed = adder * len(srams)
    partitions = figures["macro_power_mw"] - sram_liberty - sram_fixed
    total = figures["power_mw"]

    def line(name, value):
        print(f"{name:44s} {value:9.2f} mW  {100 * value / total:5.1f} %")

    print(f"run {run}, workload {figures['workload_ns']:.0f} ns = {cycles:.0f} cycles of {args.period_ns} ns")
    line("total (sign-off power_mw)", total)
    line("clock network (tree buffers, clock gates)", figures["clock_power_mw"])
    line("registers", figures["sequential_power_mw"])
    line("combinational logic", figures["combinational_power_mw"])
    line("macros (sign-off macro_power_mw)", figures["macro_power_mw"])
    line(f"  SRAMs, Liberty view ({len(srams)})", sram_liberty)
    line(f"  SRAMs, fixed {adder:.1f} mW each (limits)", sram_fixed)
    if blocks:
        line(f"  hardened partitions ({len(blocks)}, their own runs)", partitions)
    elif abs(partitions) > 0.01:
        fail(f"macro power {figures['macro_power_mw']:.3f} mW is not the SRAMs' {sram_liberty + sram_fixed:.3f} mW")
    line(f"spare cells ({spares['count']}), all power", spares["total_w"] * 1e3)
    line("  of which leakage", spares["leakage_w"] * 1e3)
    line("internal", figures["internal_power_mw"])
    line("switching", figures["switching_power_mw"])
    line("leakage", figures["leakage_power_mw"])

    print()
    print(f"{'SRAM':52s} {'clocked':>8s} {'enabled':>8s} {'Liberty mW':>10s} {'internal':>9s}")
    idle = 0.0
    for name in sorted(srams, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            fail(f"no activity for {name}.clk or {name}.ce_in")
        clocked = clock[0] / 2 * figures["workload_ns"] * 1e-9
        enabled = enable[1] * cycles
        item = srams[name]
        # Clock-pin energy of the cycles clocked without chip enable, at the run's own energy a clock
        if clocked > 0:
            idle += item["internal_w"] * max(clocked - enabled, 0) / clocked
        print(f"{name:52s} {clocked:8.0f} {enabled:8.0f} {item['total_w']:10.3f} {item['internal_w']:9.3f}")
    print()
    line("SRAM internal power in clocked cycles without enable", idle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
