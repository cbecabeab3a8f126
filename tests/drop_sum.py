#!/usr/bin/env python3
"""Static drop of a partition and its top, added per rail

The specification shares 3% of static drop per rail between the levels: 0.5% inside a partition
and 2.5% in the top. Each level's sign-off report gives its own share. This reads both reports
and prints, per rail, the partition's drop, the top's and their sum, and fails when a share or
the sum is over its budget or a report lacks a rail.
"""

import argparse
import json
import re
import sys

BUDGETS = {"partition": 0.5, "top": 2.5}
TOTAL = 3.0
RAILS = ("VDD", "VSS")


def drops(path):
    """Return {rail: percent} from a sign-off report's ir check"""
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"FAIL {path}: no ir check to read ({error})")
    found = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        if rail in RAILS and match:
            found[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise SystemExit(f"FAIL {path}: no drop of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="the partition's report.json")
    parser.add_argument("top", help="the top's report.json")
    args = parser.parse_args()

    levels = {"partition": drops(args.partition), "top": drops(args.top)}
    failed = 0
    for rail in RAILS:
        part, top = levels["partition"][rail], levels["top"][rail]
        total = part + top
        problems = [f"{level} {levels[level][rail]:.2f}% over {budget}%"
                    for level, budget in BUDGETS.items() if levels[level][rail] > budget]
        if total > TOTAL:
            problems.append(f"sum over {TOTAL}%")
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{verdict} {rail}: partition {part:.2f}% + top {top:.2f}% = {total:.2f}% of {TOTAL}%"
              + (f" ({'; '.join(problems)})" if problems else ""))
    print(f"{len(RAILS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
