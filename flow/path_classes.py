#!/usr/bin/env python3
"""Group the setup endpoints that flow/path_classes.tcl lists into path classes

A class is a start register (or port) and an end register (or port) with bit indices, lane and
partition copy numbers taken out, so that one line stands for the paths of one stage of one unit.
It prints each class with its endpoint count and worst slack, worst first, and fails on a line it
can't read.
"""

import argparse
import re
import sys


def class_name(point):
    name = point.rsplit("/", 1)[0] if "/" in point.split("$")[-1] or re.search(r"/[A-Z][A-Z0-9]*$", point) else point
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\\?\[\d+\\?\]", "[*]", name)
    name = re.sub(r"u_ant\d", "u_ant*", name)
    name = name.replace("\\", "")
    name = re.sub(r"(\[\*\])+$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="slack, startpoint and endpoint, tab-separated, one line an endpoint")
    parser.add_argument("--top", type=int, default=60, help="classes to print")
    args = parser.parse_args()

    classes = {}
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.paths}:{number}: not slack, startpoint and endpoint: {line.rstrip()}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{args.paths}:{number}: slack not a number: {fields[0]}")
            key = (class_name(fields[1]), class_name(fields[2]))
            count, worst = classes.get(key, (0, slack))
            classes[key] = (count + 1, min(worst, slack))
    if not classes:
        print("no endpoint listed")
        return
    rows = sorted(classes.items(), key=lambda item: item[1][1])
    print(f"{len(classes)} classes, {sum(c for c, _ in classes.values())} endpoints")
    for (start, end), (count, worst) in rows[:args.top]:
        print(f"{worst:8.1f}  {count:5d}  {start}  ->  {end}")


if __name__ == "__main__":
    main()
