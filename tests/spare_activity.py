#!/usr/bin/env python3
"""Spare cell activity in a sign-off run's workload"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\.(\w+)\)" \{(\S+) (\S+)\}\s*$')
SPARE = re.compile(r"^spare_.+_\d+_([a-z0-9]+)_\d+$")


def main():
    parser = argparse.ArgumentParser(description="Hold every spare pin still in the workload, the flops' clocks aside")
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/antenna")
    parser.add_argument("--used", help="list of the spare cells that a metal-only change used, one name a line")
    parser.add_argument("--netlist", help="the changed level's netlist, whose driving spares must all be listed")
    args = parser.parse_args()
    used = set()
    if args.used:
        try:
            used = {line.strip() for line in open(args.used) if line.strip()}
        except OSError as error:
            print(f"FAIL  no list of used spares: {error}")
            print("0 passed, 1 failed")
            return 1
    path = Path(args.run) / "activity" / "activity.tcl"
    print(f"reading {path}", flush=True)
    if not path.is_file():
        print(f"FAIL  no activity file {path}")
        print("0 passed, 1 failed")
        return 1

    # Collect the spare pins
    rates = defaultdict(dict)
    unread = 0
    for line in path.read_text().splitlines():
        if "spare_" not in line:
            continue
        found = ACTIVITY.match(line)
        if not found:
            unread += 1
            continue
        instance, pin, rate, _ = found.groups()
        if SPARE.match(instance):
            rates[instance][pin] = float(rate)

    # Judge the clocks and the other pins
    results = []
    flops = [name for name in rates if SPARE.match(name).group(1).startswith("sdf")]
    moving = sorted(f"{name}/{pin}" for name, pins in rates.items() for pin, rate in pins.items()
                    if rate > 0 and not (pin == "CLK" and name in flops) and name not in used)
    unclocked = sorted(name for name in flops if rates[name].get("CLK", 0) <= 0)
    results.append((unread == 0, f"every spare line read ({unread} not)"))
    results.append((bool(rates), f"{len(rates)} spare cells, {len(flops)} of them flops"))
    results.append((not moving, f"no spare pin toggles but the flops' clocks"
                    + (f"; toggling: {', '.join(moving[:5])}" if moving else "")))
    results.append((bool(flops) and not unclocked, f"every spare flop clocked"
                    + (f"; not: {', '.join(unclocked[:5])}" if unclocked else "")))
    # Match the used spares with the spares that drive a net in the changed netlist
    if args.used:
        unknown = sorted(name for name in used if name not in rates)
        results.append((not unknown, f"{len(used)} used spares, each in the workload's activity"
                        + (f"; not found: {', '.join(unknown[:5])}" if unknown else "")))
        toggling = sorted(name for name in used if any(rate > 0 for rate in rates.get(name, {}).values()))
        print(f"info  used spares toggling in the workload: {len(toggling)} of {len(used)}")

        # Count the spare gates left in each region
        left = defaultdict(int)
        for name in rates:
            kind = SPARE.match(name).group(1)
            region = re.match(r"^spare_(.+)_\d+_[a-z0-9]+_\d+$", name).group(1)
            if not kind.startswith(("sdf", "tie")) and name not in used:
                left[region] += 1
        print("info  spare gates left: " + ", ".join(f"{region} {count}" for region, count in sorted(left.items())))
    if args.netlist:
        try:
            text = Path(args.netlist).read_text()
        except OSError as error:
            text = None
            results.append((False, f"no netlist: {error}"))
        if text is not None:
            instance = re.compile(r"^\s*\w+\s+\\?(spare_\S+)\s*\((.*?)\);", re.S | re.M)
            driving = sorted(name for name, body in instance.findall(text)
                             if SPARE.match(name) and not SPARE.match(name).group(1).startswith(("sdf", "tie"))
                             and re.search(r"\.(Y|H)\(\s*[^\s)]", body))
            unlisted = sorted(name for name in driving if name not in used)
            results.append((bool(driving) == bool(used) and not unlisted,
                            f"{len(driving)} spares drive a net in {Path(args.netlist).name}, every one listed as used"
                            + (f"; not listed: {', '.join(unlisted[:5])}" if unlisted else "")))
    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
