#!/usr/bin/env python3
"""Placed and routed slack, router violations and supply bumps of each level against the open list"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_models import settings, signoff_level  # noqa: E402

LEVELS = ("antenna", "demap")
PLACED = re.compile(r"^report: setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps")
FINAL = re.compile(r"^report: final (ss|ff) setup slack (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, hold slack (-?[0-9.]+) ps")
ROUTED = re.compile(r"^report: (\d+) detailed route violations")


def open_items(pending):
    """Read the keys of the open list, one row a line"""
    keys = set()
    for line in Path(pending).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def last_matches(log, pattern):
    """Return the groups of every match of the last report that has any"""
    found = []
    for line in Path(log).read_text().splitlines():
        match = pattern.match(line)
        if match:
            found.append(match.groups())
    return found


def main():
    try:
        build_folder, lanes, grade, _ = settings()
    except ValueError as error:
        print(f"FAIL, {error}")
        return 1
    parser = argparse.ArgumentParser(description="Placed and routed slack, router violations and bumps against the open list")
    parser.add_argument("build", nargs="?", default=str(build_folder), help="build folder (default BUILD or build)")
    parser.add_argument("pending", nargs="?", default="signoff/pending", help="open list (default %(default)s)")
    parser.add_argument("stages", nargs="?", default="place,route", help="stages to judge (default %(default)s)")
    args = parser.parse_args()
    build = Path(args.build)
    keys = open_items(args.pending)
    stages = args.stages.split(",")
    top = signoff_level("demap", lanes, grade)
    passed = 0
    failed = 0

    # Judge one figure against zero and the open list
    def judge(level, what, value, key):
        nonlocal passed, failed
        if value >= 0:
            print(f"{level}: {what} {value} ps, met")
            passed += 1
        elif key in keys:
            print(f"{level}: {what} {value} ps, listed open as {key}")
            passed += 1
        else:
            print(f"{level}: FAIL, {what} {value} ps, and {key} is not in the open list")
            failed += 1

    # Count a missing report as a failure
    def missing(level, text):
        nonlocal failed
        print(f"{level}: FAIL, {text}")
        failed += 1

    # Compare the sign-off feed points with the bumps that the grid stage wrote
    if "place" in stages:
        written = build / "demap" / "power_sources.toml"
        config_file = Path(f"signoff/{top}.toml")
        if not written.exists():
            missing(top, f"no bump list {written}")
        else:
            grid = tomllib.loads(written.read_text()).get("sources", {})
            config = tomllib.loads(config_file.read_text()).get("power", {}).get("sources", {})
            for net in ("VDD", "VSS"):
                if not grid.get(net):
                    missing(top, f"no {net} bumps in {written}")
                elif grid.get(net) == config.get(net):
                    print(f"{top}: {len(grid[net])} {net} bumps, as the sign-off configuration lists them")
                    passed += 1
                else:
                    missing(top, f"the {net} sources of {config_file} differ from {written}")

    # Each level's reports lie in its own build subfolder, and its keys carry its sign-off name
    for folder in LEVELS:
        level = signoff_level(folder, lanes, grade)
        if "place" in stages:
            log = build / folder / "6_place.log"
            found = last_matches(log, PLACED) if log.exists() else []
            if not found:
                missing(level, f"no placed slack in {log}")
            else:
                judge(level, "placed WNS", float(found[-1][0]), f"{level}_placed_wns")
        if "route" in stages:
            log = build / folder / "9_route.log"
            found = last_matches(log, ROUTED) if log.exists() else []
            if not found:
                missing(level, f"no router violation count in {log}")
            else:
                count = int(found[-1][0])
                key = f"{level}_route_violations"
                if count == 0:
                    print(f"{level}: 0 router violations")
                    passed += 1
                elif key in keys:
                    print(f"{level}: {count} router violations, listed open as {key}")
                    passed += 1
                else:
                    print(f"{level}: FAIL, {count} router violations, and {key} is not in the open list")
                    failed += 1
            log = build / folder / "10_finish.log"
            found = last_matches(log, FINAL) if log.exists() else []
            corners = {groups[0]: groups for groups in found}
            for corner in ("ss", "ff"):
                if corner not in corners:
                    missing(level, f"no final {corner} slack in {log}")
                    continue
                _, setup, _, hold = corners[corner]
                judge(level, f"final {corner} setup slack", float(setup), f"{level}_final_setup_{corner}")
                judge(level, f"final {corner} hold slack", float(hold), f"{level}_final_hold_{corner}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
