#!/usr/bin/env python3
"""Routed wire of each bus between the top and its partition copies

Reads a routed top DEF and, for every pin of a partition copy, follows the net back through
buffers and inverters to its station register or top pin (inputs), or forward to the register
that takes it (outputs). It prints each bus's share of wire by layer, the most buffers on one
bit and the wire of its longest bit, for the bus plan's layer table. Buses that reach all four
copies count the branches of their shared nets.
"""

import argparse
import collections
import re
import sys

BUSES = ["smp_i", "smp_q", "ctl", "cfg", "dec", "rst_n", "mf", "loop_cycles", "scan_in", "scan_out"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
NORTH = {"u_ant1", "u_ant3"}


def read_def(path):
    """Return the cell masters, and each net's pins and wire per layer (um)"""
    masters = {}
    nets = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        masters[name] = master
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = head.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        wire = collections.Counter()
        for layer, x1, y1, x2, y2 in re.findall(r"(M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", routing):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wire[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
        nets[name] = (pins, wire)
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    by_pin = collections.defaultdict(list)
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)].append(name)

    def walk(net, seen):
        """Nets of one bit from a partition pin back or on through buffers, and the buffer count"""
        found = [net]
        buffers = 0
        for inst, pin in nets[net][0]:
            master = masters.get(inst, "")
            if inst == "PIN" or inst in seen or not PASS_THROUGH.match(master):
                continue
            seen.add(inst)
            for other_pin in ("A", "Y"):
                for other in by_pin.get((inst, other_pin), []):
                    if other != net and other not in found:
                        more, more_buffers = walk(other, seen)
                        found += [name for name in more if name not in found]
                        buffers = max(buffers, more_buffers)
            buffers += 1
        return found, buffers

    totals = collections.defaultdict(collections.Counter)
    longest = collections.defaultdict(float)
    most_buffers = collections.defaultdict(int)
    counted = collections.defaultdict(set)
    for (inst, pin), names in sorted(by_pin.items()):
        if inst not in ("u_ant0", "u_ant1", "u_ant2", "u_ant3"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in BUSES:
            continue
        bus = "smp" if base in ("smp_i", "smp_q") else base
        if bus == "smp":
            bus += ", north" if inst in NORTH else ", south"
        for net in names:
            found, buffers = walk(net, set())
            length = sum(sum(nets[name][1].values()) for name in found)
            longest[bus] = max(longest[bus], length)
            most_buffers[bus] = max(most_buffers[bus], buffers)
            for name in found:
                if name not in counted[bus]:
                    counted[bus].add(name)
                    totals[bus].update(nets[name][1])
    if not totals:
        sys.exit(f"{args.def_file}: no routed net reaches a partition pin")
    for bus in sorted(totals, key=lambda name: BUSES.index(name.split(",")[0].replace("smp", "smp_i"))):
        wire = totals[bus]
        whole = sum(wire.values())
        shares = ", ".join(f"{layer} {100 * length / whole:.0f}%" for layer, length in wire.most_common()
                           if 100 * length / whole >= 10)
        print(f"{bus:14s}  {shares:38s}  up to {most_buffers[bus]}  {longest[bus]:.0f} um")


if __name__ == "__main__":
    main()
