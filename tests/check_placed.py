#!/usr/bin/env python3
"""Placed slack of each level against the open list"""

import re
import sys
from pathlib import Path

LEVELS = ("antenna", "demap")
SLACK_LINE = re.compile(r"^report: setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps")


def open_items(pending):
    """Read the keys of the open list, one row a line"""
    keys = set()
    for line in Path(pending).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def placed_slack(log):
    """Return the last WNS and TNS that the placement stage reported"""
    found = None
    for line in Path(log).read_text().splitlines():
        match = SLACK_LINE.match(line)
        if match:
            found = (float(match.group(1)), float(match.group(2)))
    return found


def main():
    build, pending = sys.argv[1], sys.argv[2]
    keys = open_items(pending)
    failures = 0
    for level in LEVELS:
        log = Path(build) / level / "6_place.log"
        key = f"{level}_placed_wns"
        if not log.exists():
            print(f"{level}: FAIL, no placement log at {log}")
            failures += 1
            continue
        slack = placed_slack(log)
        if slack is None:
            print(f"{level}: FAIL, the placement log reports no setup slack")
            failures += 1
            continue
        wns, tns = slack
        if wns >= 0:
            print(f"{level}: placed WNS {wns} ps, TNS {tns} ps, met")
        elif key in keys:
            print(f"{level}: placed WNS {wns} ps, TNS {tns} ps, listed open as {key}")
        else:
            print(f"{level}: FAIL, placed WNS {wns} ps, TNS {tns} ps, and {key} is not in {pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
