#!/usr/bin/env python3
"""Functional ECO patch from two synthesis netlists"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}
STRENGTH = re.compile(r"(x[0-9p]+)?(_ASAP7_75t_(R|L|SL))$")


def lef_directions(paths):
    """Pin directions of every macro in the LEFs, bus pins by bit"""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_top(text, separator):
    """Split on a separator outside parentheses, braces and escaped names"""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


class Netlist:
    """A flat structural netlist: instances, their pin connections and the ports"""

    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_pins = defaultdict(list)
        self.directions = directions
        for statement in split_top(text, ";"):
            statement = " ".join(statement.split())
            statement = re.sub(r"^endmodule\s*", "", statement)
            if not statement or statement.startswith("module"):
                continue
            self.read_statement(statement)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin) or directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"eco: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    self.input_pins[name].append(pin)
        for port in self.inputs:
            self.driver[port] = ("", port)

    def read_statement(self, statement):
        declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in split_top(names, ","):
                name = plain_name(name)
                if not name:
                    continue
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                    bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
            return
        found = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not found or statement.startswith("assign"):
            if statement.startswith("assign"):
                raise SystemExit(f"eco: assign statements are not read: {statement[:80]}")
            return
        master, name, body = found.groups()
        pins = {}
        for connection in split_top(body, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"^\.(\S+?)\s*\((.*)\)$", connection)
            if not pin_match:
                raise SystemExit(f"eco: unread connection {connection[:80]} of {name}")
            pin, expression = pin_match.groups()
            nets = self.expand(expression.strip())
            if len(nets) == 1:
                if nets[0] is not None:
                    pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    if net is not None:
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.instances[plain_name(name)] = (master, pins)

    def expand(self, expression):
        if not expression:
            return [None]
        if expression.startswith("{"):
            nets = []
            for part in split_top(expression[1:-1], ","):
                nets.extend(self.expand(part.strip()))
            return nets
        constant = re.match(r"^\d*'b([01]+)$", expression)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(1)]
        name = plain_name(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def sequential(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in self.directions or not STRENGTH.search(master)


def function_of(master):
    return STRENGTH.sub("", master)


def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions of their input pins"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    text = found.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net over a set of patterns, with registers, macros, ports and constants as leaves

    The patterns come in groups of different densities of ones, so that a wide AND or the top count of
    a counter shows up in them.
    """

    DENSITIES = (0.5, 0.5, 0.9, 0.97, 0.995, 0.1, 0.03)
    GROUP = 256

    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.width = self.GROUP * len(self.DENSITIES)
        self.mask = (1 << self.width) - 1
        self.leaves = {}
        self.memo = {}
        self.depths = {}
        self.seed = seed

    def depth(self, net):
        """Gate levels from the leaves to a net, by the longest way"""
        if net in self.depths:
            return self.depths[net]
        stack = [(net, False)]
        while stack:
            current, inputs_done = stack.pop()
            if current in self.depths:
                continue
            if self.leaf(current) is not None:
                self.depths[current] = 0
                continue
            name, pin = self.netlist.driver[current]
            pins = self.netlist.instances[name][1]
            inputs = [pins[p] for p in self.netlist.input_pins[name]]
            if not inputs_done:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.depths)
                continue
            self.depths[current] = 1 + max((self.depths[n] for n in inputs), default=0)
        return self.depths[net]

    def leaf_value(self, key):
        if key not in self.leaves:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for group, density in enumerate(self.DENSITIES):
                for bit in range(self.GROUP):
                    if generator.random() < density:
                        value |= 1 << (group * self.GROUP + bit)
            self.leaves[key] = value
        return self.leaves[key]

    def leaf(self, net):
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net not in self.netlist.driver:
            return ("undriven", net)
        name, pin = self.netlist.driver[net]
        if name == "":
            return ("port", net)
        master = self.netlist.instances[name][0]
        if master in TIE:
            return ("constant", str(TIE[master]))
        if self.netlist.sequential(name):
            return ("register", name, pin)
        return None

    def leaf_signal(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1" else 0
        if key[0] == "undriven":
            raise SystemExit(f"eco: net {key[1]} has no driver")
        if key[0] == "register" and key[2] in ("Q", "QN") and SEQUENTIAL.match(self.netlist.instances[key[1]][0]):
            state = self.leaf_value(("state", key[1]))
            return state if key[2] == "Q" else state ^ self.mask
        return self.leaf_value(key)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        expanded = set()
        stack = [(net, False)]
        while stack:
            current, inputs_done = stack.pop()
            if current in self.memo:
                continue
            if not inputs_done:
                if current in expanded:
                    raise SystemExit(f"eco: combinational loop through {current}")
                key = self.leaf(current)
                if key is not None:
                    self.memo[current] = self.leaf_signal(key)
                    continue
                expanded.add(current)
                stack.append((current, True))
                name, pin = self.netlist.driver[current]
                pins = self.netlist.instances[name][1]
                for input_pin in self.netlist.input_pins[name]:
                    if pins[input_pin] not in self.memo:
                        stack.append((pins[input_pin], False))
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco: no function for {master}/{pin}")
            values = {p: self.memo[pins[p]] for p in self.netlist.input_pins[name]}
            self.memo[current] = eval(function, {}, values) & self.mask
        return self.memo[net]


def endpoints(netlist):
    """Inputs of registers and macros, and output ports"""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.sequential(name):
            for pin, net in pins.items():
                if netlist.directions.get(master, {}).get(pin, netlist.directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))) != "OUTPUT":
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_synth", help="synthesis netlist of the routed start")
    parser.add_argument("eco_synth", help="synthesis netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed start")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True, help="Tcl file of database edits")
    options = parser.parse_args()

    # Read the three netlists
    directions = lef_directions(options.lef)
    start = Netlist(options.start_synth, directions)
    patched = Netlist(options.eco_synth, directions)
    routed_masters = {}
    with open(options.routed) as handle:
        for line in handle:
            found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                routed_masters[plain_name(found.group(2))] = found.group(1)
    print(f"eco: {len(start.instances)} cells in the start's synthesis, {len(patched.instances)} in the patched one, "
          f"{len(routed_masters)} in the routed start")

    # Registers must match by name
    start_registers = {n for n in start.instances if start.sequential(n)}
    patched_registers = {n for n in patched.instances if patched.sequential(n)}
    if start_registers != patched_registers:
        only_start = sorted(start_registers - patched_registers)[:10]
        only_patched = sorted(patched_registers - start_registers)[:10]
        raise SystemExit(f"eco: registers differ: only in the start {only_start}, only in the patch {only_patched}")
    missing = sorted(n for n in start_registers if n not in routed_masters)
    if missing:
        raise SystemExit(f"eco: registers missing from the routed start: {missing[:10]}")

    # Find the endpoints whose function changed, by simulating both netlists on the same patterns
    functions = liberty_functions(options.liberty)
    start_values = Simulation(start, functions)
    patched_values = Simulation(patched, functions)
    start_points = endpoints(start)
    patched_points = endpoints(patched)
    if set(start_points) != set(patched_points):
        raise SystemExit("eco: the endpoints of the two netlists differ")

    # Both netlists take the same value at each leaf
    patched_values.leaves = start_values.leaves
    changed = []
    for point in sorted(start_points):
        if start_values.of(start_points[point]) != patched_values.of(patched_points[point]):
            changed.append(point)
    print(f"eco: {len(changed)} of {len(start_points)} endpoints have a new fan-in")
    for name, pin in changed:
        print(f"eco:   {name}/{pin}")
    if not changed:
        raise SystemExit("eco: the patch changes no endpoint")
    for name, pin in changed:
        if name == "" or not SEQUENTIAL.match(start.instances[name][0]):
            raise SystemExit(f"eco: only register inputs are patched, not {name}/{pin}")

    # Nets of the start that each value can be taken from, the shallowest first
    # A match rests on the simulation alone. The equivalence proof of the routed netlist checks it.
    sources = {}
    for net in start.driver:
        name, pin = start.driver[net]
        if name == "" or start.instances[name][0] in TIE:
            continue
        routed = routed_masters.get(name)
        if routed is None:
            continue
        if not start.sequential(name) and function_of(routed) != function_of(start.instances[name][0]):
            continue
        value = start_values.of(net)
        depth = start_values.depth(net)
        if value not in sources or depth < sources[value][2]:
            sources[value] = (name, pin, depth)

    # Copy each changed cone down to nets that the routed start already has
    # A start net serves only where it is no deeper than the patched net, so that the new logic
    # keeps the depth that synthesis gave it.
    cells = {}
    new_nets = {}
    lines = []

    def resolve(net):
        value = patched_values.of(net)
        if value in sources and sources[value][2] <= patched_values.depth(net):
            name, pin, _ = sources[value]
            return f"[pin_net {{{name}}} {pin}]"
        key = patched_values.leaf(net)
        if key is not None:
            if key[0] == "port":
                return f"[port_net {{{net}}}]"
            if key[0] == "constant":
                return f"[tie_net {key[1]}]"
            if key[0] == "register":
                return f"[pin_net {{{key[1]}}} {key[2]}]"
            raise SystemExit(f"eco: net {net} has no driver")
        if net in new_nets:
            return new_nets[net]
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        if name not in cells:
            cell = f"{options.prefix}{len(cells)}"
            cells[name] = cell
            lines.append(f"new_cell {cell} {master}")
            for input_pin in sorted(patched.input_pins[name]):
                lines.append(f"connect_pin {cell} {input_pin} {resolve(pins[input_pin])}")
        cell = cells[name]
        variable = f"${{net_{cell}_{pin}}}"
        lines.append(f"set net_{cell}_{pin} [output_net {cell} {pin}]")
        new_nets[net] = variable
        return variable

    sys.setrecursionlimit(100000)
    for name, pin in changed:
        lines.append(f"move_endpoint {{{name}}} {pin} {resolve(patched_points[(name, pin)])}")

    with open(options.output, "w") as handle:
        handle.write("# Edits of the routed start, written by flow/eco_patch.py\n\n")
        handle.write("\n".join(lines) + "\n")
    print(f"eco: {len(cells)} new cells, {len(changed)} endpoints moved; edits in {options.output}")


if __name__ == "__main__":
    main()
