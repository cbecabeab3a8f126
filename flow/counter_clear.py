"""Plan of the release 1.5 counter clear on a routed top's netlist

The clear of each counter is made to act on its registers exactly as the core reset does: every
pin in the counter's own logic that reads the reset tree is moved to a new net that also carries
the clear, and a net that the counter shares with other logic and that the reset forces is gated
by the new reset net before it enters the counter's logic. The plan is written as Tcl for the
layout script. Sampled states of the counter's logic are evaluated here from the cells' Liberty
functions as a first check; the proof that the changed netlist equals the patched RTL is the check
that counts.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H"}
RESET_ROOT = r"\u_core_reset.u_sync.q$_DFF_P_"
TREE_CELL = re.compile(r"^(BUF|INV|HB)")
FLOP_CELL = re.compile(r"^(SDF|DFF|ICG)")

# Counter, flag register and the configuration bit that clears both (CONFIG_W + 9 and + 8)
COUNTERS = (
    ("seq_errors", r"\u_tracker.seq_errors[", r"\u_tracker.seq_error$_DFFE_PP_", r"\u_config_crossing.held[108]$_DFFE_PP_"),
    ("drops", r"\u_buffer.drops[", r"\u_buffer.overflow$_DFFE_PP_", r"\u_config_crossing.held[107]$_DFFE_PP_"),
)


def read_netlist(path):
    text = Path(path).read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells, driver, loads = {}, {}, {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {p: n.strip() for p, n in pin.findall(body)}
        cells[name] = (master, pins)
        for p, net in pins.items():
            if not net:
                continue
            if p in OUTPUT_PINS:
                driver[net] = (name, p)
            else:
                loads.setdefault(net, []).append((name, p))
    return cells, driver, loads


def read_functions(lib_dir):
    functions = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_TT_*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n  cell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\n  cell\s*\(|\Z)', text, re.S):
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', cell.group(2), re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression.strip(), cell.group(1), "eval")
    return functions


class Counter:
    def __init__(self, netlist, functions, polarity, name, prefix, flag, held):
        self.cells, self.driver, self.loads = netlist
        self.functions = functions
        self.polarity = polarity
        self.name = name
        self.flops = sorted(c for c in self.cells if c.startswith(prefix))
        if len(self.flops) != 16:
            raise ValueError(f"{name}: {len(self.flops)} registers, not 16")
        self.flag = flag
        self.held = held
        for cell in (flag, held):
            if cell not in self.cells:
                raise ValueError(f"{name}: no register {cell}")

    def inputs(self, cell):
        return [(p, n) for p, n in self.cells[cell][1].items() if p not in OUTPUT_PINS]

    def outputs(self, cell):
        return [n for p, n in self.cells[cell][1].items() if p in OUTPUT_PINS]

    def is_leaf(self, net):
        return net in self.polarity or net not in self.driver or FLOP_CELL.match(self.cells[self.driver[net][0]][0])

    # Collect the logic between registers, ports and the reset tree, ahead of some pins
    def cone(self, nets, stops=()):
        cone, leaves, seen, todo = set(), set(), set(), list(nets)
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.is_leaf(net) or net in stops:
                leaves.add(net)
                continue
            cell = self.driver[net][0]
            cone.add(cell)
            todo += [n for _, n in self.inputs(cell)]
        order, done = [], set()

        def visit(cell):
            if cell in done:
                return
            done.add(cell)
            for _, net in self.inputs(cell):
                if net in self.driver and self.driver[net][0] in cone:
                    visit(self.driver[net][0])
            order.append(cell)

        for cell in sorted(cone):
            visit(cell)
        return order, leaves

    def evaluate(self, order, values, view=None):
        values = dict(values)
        for cell in order:
            master, pins = self.cells[cell]
            inputs = {p: (view(cell, p, n) if view else None) for p, n in self.inputs(cell)}
            inputs = {p: values[n] if inputs[p] is None else inputs[p] for p, n in self.inputs(cell)}
            for p, net in pins.items():
                if p in OUTPUT_PINS:
                    values[net] = eval(self.functions[master][p], {}, {"v": inputs})
        return values

    def plan(self, trials, seed):
        data = [self.cells[f][1]["D"] for f in self.flops]
        order, leaves = self.cone(data)
        cone = set(order)

        # Keep to the logic that reaches nothing but the counter's data pins
        exclusive, flops, changed = set(), set(self.flops), True
        while changed:
            changed = False
            for cell in cone - exclusive:
                if all((load in flops and p == "D") or load in exclusive
                       for net in self.outputs(cell) for load, p in self.loads.get(net, [])):
                    exclusive.add(cell)
                    changed = True

        # Find the reset-forced nets where they enter that logic
        depends = set(self.polarity)
        for cell in order:
            if any(n in depends for _, n in self.inputs(cell)):
                depends.update(self.outputs(cell))
        entries = {}
        for cell in sorted(exclusive):
            for p, net in self.inputs(cell):
                if net in depends and not (net in self.driver and self.driver[net][0] in exclusive):
                    entries.setdefault(net, []).append((cell, p))

        # Take each entry's value under reset
        rng = random.Random(seed)
        reset_value = {net: set() for net in entries}
        for _ in range(trials):
            values = {n: (self.polarity[n] == 1) if n in self.polarity else rng.random() < 0.5 for n in leaves}
            values = self.evaluate(order, values)
            for net in entries:
                reset_value[net].add(values[net])
        # Count the gates from each own cell to the farthest data pin, for the layout's timing
        level = {}
        for cell in reversed(order):
            if cell not in exclusive:
                continue
            after = [level[load] for net in self.outputs(cell) for load, _ in self.loads.get(net, []) if load in level]
            level[cell] = 1 + max(after) if after else 1
        forced = {}
        for net in entries:
            if len(reset_value[net]) != 1:
                raise ValueError(f"{self.name}: {net} is not forced by the reset, so no clear can pass through it")
            forced[net] = next(iter(reset_value[net]))

        # Move every entry: the clear must reach the counter's logic exactly as the reset does,
        # since a pin left on the old net can hold a count in a state that sampling never meets
        # (a saturated counter, say)
        low, high, gate_low, gate_high = [], [], {}, {}
        for net, pins in sorted(entries.items()):
            if net in self.polarity:
                (high if forced[net] else low).extend(pins)
            else:
                (gate_high if forced[net] else gate_low)[net] = pins

        # Sample states as a first check; the equivalence proof is the real one
        moved = {(c, p): value for value, pins in ((False, low), (True, high)) for c, p in pins}
        moved.update({(c, p): value for value, nets in ((False, gate_low), (True, gate_high))
                      for pins in nets.values() for c, p in pins})
        failures = 0
        for _ in range(trials):
            values = {n: (self.polarity[n] == 0) if n in self.polarity else rng.random() < 0.5 for n in leaves}
            cleared = self.evaluate(order, values, lambda c, p, n: moved.get((c, p)))
            if any(cleared[d] for d in data):
                failures += 1
        if failures:
            raise ValueError(f"{self.name}: {failures} of {trials} states keep a nonzero count under the clear")
        depth = max(level[c] for c, _ in list(moved))
        self.depth = depth
        self.level = level
        return order, exclusive, low, high, gate_low, gate_high

    # Find the clear: the held bit's register and the capture net that the flag's logic reads
    def clear_inputs(self, other_flag, trials, seed):
        held_out = self.cells[self.held][1]["QN"]
        flag_data = self.cells[self.flag][1]["D"]
        other_data = self.cells[other_flag][1]["D"]
        first = {n for _, n in self.inputs(self.driver[flag_data][0])}
        second = {n for _, n in self.inputs(self.driver[other_data][0])}
        common = sorted(n for n in first & second if n not in self.polarity)
        if held_out not in first or len(common) != 1:
            raise ValueError(f"{self.name}: the flag's gate does not read the held bit and one capture net")
        capture = common[0]

        # Find the capture's active value: the one that clears a set flag with the held bit at 1
        order, leaves = self.cone([flag_data], stops=(held_out, capture))
        flag_out = self.cells[self.flag][1]["QN"]
        rng = random.Random(seed)
        clears = {}
        for held_value in (0, 1):
            for capture_value in (0, 1):
                count = 0
                for _ in range(trials):
                    values = {n: (self.polarity[n] == 0) if n in self.polarity else rng.random() < 0.5 for n in leaves}
                    values[held_out] = bool(held_value)
                    values[capture] = bool(capture_value)
                    values[flag_out] = False
                    if not self.evaluate(order, values)[flag_data]:
                        count += 1
                clears[(held_value, capture_value)] = count
        clearing = [key for key, count in clears.items() if count]
        if len(clearing) != 1 or clearing[0][0] != 0:
            raise ValueError(f"{self.name}: no single held and capture value clears the flag ({clears})")
        capture_active = clearing[0][1]

        # Find both inputs in their true sense where an inverter already gives it
        def inverted(net):
            for cell, pin in self.loads.get(net, []):
                if self.cells[cell][0].startswith("INV"):
                    return self.outputs(cell)[0]
            while net in self.driver and self.cells[self.driver[net][0]][0].startswith("BUF"):
                net = self.inputs(self.driver[net][0])[0][1]
            if net in self.driver and self.cells[self.driver[net][0]][0].startswith("INV"):
                return self.inputs(self.driver[net][0])[0][1]
            return ""

        held_true = inverted(held_out)
        capture_true = capture if capture_active else inverted(capture)
        return held_out, capture, capture_active, held_true, capture_true


def reset_tree(cells, loads):
    if RESET_ROOT not in cells:
        raise ValueError(f"no register {RESET_ROOT}")
    root = cells[RESET_ROOT][1]["QN"]
    polarity, todo = {root: 1}, [root]
    while todo:
        net = todo.pop()
        for cell, _ in loads.get(net, []):
            master, pins = cells[cell]
            if TREE_CELL.match(master):
                output = [n for p, n in pins.items() if p in OUTPUT_PINS][0]
                polarity[output] = polarity[net] ^ master.startswith("INV")
                todo.append(output)
    return polarity


def db_name(name):
    """Name of a cell or net as the layout database holds it"""
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


def tcl_pins(pins, level=None):
    if level is None:
        return " ".join("{%s %s}" % (db_name(cell), pin) for cell, pin in pins)
    return " ".join("{%s %s %d}" % (db_name(cell), pin, level[cell]) for cell, pin in pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--output", required=True, help="plan, as Tcl")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=15)
    args = parser.parse_args()

    print(f"plan: reading {args.netlist}", flush=True)
    netlist = read_netlist(args.netlist)
    cells, driver, loads = netlist
    functions = read_functions(args.liberty)
    polarity = reset_tree(cells, loads)
    print(f"plan: reset tree of {len(polarity)} nets from {RESET_ROOT}")

    lines = ["# Counter clear plan, written by flow/counter_clear.py from " + Path(args.netlist).name]
    lines.append("set reset_high_nets {%s}" % " ".join(sorted(n for n, p in polarity.items() if p)))
    try:
        for index, (name, prefix, flag, held) in enumerate(COUNTERS):
            counter = Counter(netlist, functions, polarity, name, prefix, flag, held)
            other_flag = COUNTERS[1 - index][2]
            held_out, capture, capture_active, held_true, capture_true = counter.clear_inputs(other_flag, args.trials // 4, args.seed)
            order, exclusive, low, high, gate_low, gate_high = counter.plan(args.trials, args.seed)
            print(f"plan: {name}: {len(order)} cells ahead of its registers, {len(exclusive)} of them its own")
            print(f"plan: {name}: clear from {held_out} (held bit, inverted) and {capture} (capture, active {capture_active})")
            print(f"plan: {name}: the deepest pin lies {counter.depth} gates ahead of a register")
            print(f"plan: {name}: {len(low)} pins to the low-active reset, {len(high)} to the high-active reset, "
                  f"{len(gate_low)} shared nets gated low, {len(gate_high)} gated high")
            lines.append(f"dict set counters {name} registers {{{tcl_pins((f, 'D') for f in counter.flops)}}}")
            lines.append(f"dict set counters {name} held {db_name(held_out)}")
            lines.append(f"dict set counters {name} capture {db_name(capture)}")
            lines.append(f"dict set counters {name} capture_active {capture_active}")
            lines.append(f"dict set counters {name} held_true {db_name(held_true)}")
            lines.append(f"dict set counters {name} capture_true {db_name(capture_true)}")
            print(f"plan: {name}: held bit {held_true or 'needs an inverter'}, capture {capture_true or 'needs an inverter'}")
            lines.append(f"dict set counters {name} low_pins {{{tcl_pins(low, counter.level)}}}")
            lines.append(f"dict set counters {name} high_pins {{{tcl_pins(high, counter.level)}}}")
            lines.append(f"dict set counters {name} gate_low {{{' '.join(f'{db_name(n)} {{{tcl_pins(p, counter.level)}}}' for n, p in gate_low.items())}}}")
            lines.append(f"dict set counters {name} gate_high {{{' '.join(f'{db_name(n)} {{{tcl_pins(p, counter.level)}}}' for n, p in gate_high.items())}}}")
    except ValueError as error:
        print(f"plan: FAIL {error}")
        return 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"plan: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
