#!/usr/bin/env python3
"""Scan shift simulation of a routed level"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_models import (CLOCK_GATE_MODEL, SRAM_MODEL, copy_without_fill, kit_folder, lane_match, spare_flops,  # noqa: E402
                            scan_netlist, settings, write_cells)

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "antenna"
PARTITION_INSTANCE = re.compile(r"^(u_ant\d+)$")
PARTITION_HOP = re.compile(r"^(u_ant\d+)\s+partition\s+chain\s+(\d+)$")
LEAD_IN = 32
TAIL = 320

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
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


def read_chains(path):
    """Return {chain: [name, ...]} in shift order"""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(maxsplit=2)
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: expected 'chain position name'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
        members.append(name)
    return chains


def expected_length(members, partition_chains):
    """Count the flops of a chain, with each partition segment at its own length"""
    flops = 0
    for name in members:
        hop = PARTITION_HOP.match(name)
        if hop:
            segment = int(hop.group(2))
            if partition_chains is None or segment not in partition_chains:
                raise ValueError(f"{name}: no partition chain {segment}")
            flops += len(partition_chains[segment])
        elif PARTITION_INSTANCE.match(name):
            raise ValueError(f"{name}: a partition named without its chain")
        else:
            flops += 1
    return flops


def read_ports(netlist, top):
    """Return [(direction, width, name)] of a netlist's module"""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+\\?{top}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{netlist}: no module {top}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             text[start.end():end], re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports.append((match.group(1), width, name.strip()))
    return ports


def write_harness(top, ports, chain_count, cycles, target):
    """Write a bench that shifts the pattern file through every chain"""
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{chain_count - 1}:0] pattern [{cycles}];",
        f"  logic [{chain_count - 1}:0] shift_in = '0;",
    ]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name.startswith("clk"):
            lines.append(f"  wire {vector}{name} = clock;")
        elif name == "scan_en":
            lines.append(f"  wire {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  wire {vector}{name} = shift_in;")
        else:
            lines.append(f"  wire {vector}{name} = '0;")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift at 100 MHz, inputs set in the low phase",
        "  always #5 clock = ~clock;",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clock);",
        "      shift_in = pattern[cycle];",
        "      @(posedge clock);",
        "      #1;",
        '      $display("out %0d %b", cycle, scan_out);',
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(target).write_text("\n".join(lines))


def make_pattern(chain_count, cycles, seed):
    """Give each chain a walking one, then random bits of its own"""
    generator = random.Random(seed)
    bits = [[0] * cycles for _ in range(chain_count)]
    for chain in range(chain_count):
        one = 4 + (3 * chain) % (LEAD_IN - 8)
        bits[chain][one] = 1
        for cycle in range(LEAD_IN, cycles):
            bits[chain][cycle] = generator.getrandbits(1)
    return bits


def follows(output, source, delay, inverted):
    """Whether output[t] is source[t - delay + 1], inverted if asked, wherever both exist"""
    for cycle in range(delay - 1, len(output)):
        if output[cycle] != (source[cycle - delay + 1] ^ inverted):
            return False
    return True


def find_source(output, bits, longest):
    """Return (chain, delay, inverted) that explain an output, or None"""
    for delay in range(1, longest + 1):
        for chain, source in enumerate(bits):
            for inverted in (0, 1):
                if follows(output, source, delay, inverted):
                    return chain, delay, inverted
    return None


def run(command, log, cwd=None):
    start = time.time()
    with open(log, "w") as writer:
        status = subprocess.call(command, stdout=writer, stderr=subprocess.STDOUT, cwd=cwd)
    return status, time.time() - start


def main():
    try:
        build_folder, lanes, grade, checks = settings()
    except ValueError as error:
        check(False, str(error))
        finish()
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed level")
    parser.add_argument("level", choices=("antenna", "demap"))
    parser.add_argument("--netlist", help="routed netlist (default BUILD/LEVEL/final.v)")
    parser.add_argument("--chains", help="chain order (default BUILD/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition-netlist", default=str(build_folder / "antenna/final.v"))
    parser.add_argument("--partition-chains", default=str(build_folder / "antenna/scan_chains.txt"))
    parser.add_argument("--build", help="work folder (default BUILD/checks/scan_LEVEL, or CHECKS_DIR/scan_LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cpus", default="12-14", help="cores for taskset (default %(default)s)")
    parser.add_argument("--threads", type=int, default=3, help="build threads (default %(default)s)")
    args = parser.parse_args()
    os.chdir(ROOT)

    level = args.level
    netlist = Path(args.netlist or build_folder / level / "final.v")
    chain_file = Path(args.chains or build_folder / level / "scan_chains.txt")
    build = Path(args.build or checks / f"scan_{level}").resolve()
    print(f"lanes {lanes}, build {build_folder}, work folder {build}" + (f", grade {grade}" if grade else ""), flush=True)
    kit = kit_folder()
    models = [SRAM_MODEL, CLOCK_GATE_MODEL]

    # Check the inputs
    inputs = [netlist, chain_file, kit, *models]
    if level != PARTITION:
        inputs += [Path(args.partition_netlist), Path(args.partition_chains)]
    missing = [str(path) for path in inputs if not path.exists()]
    if not check(not missing, "inputs present" + (f" (missing: {', '.join(missing)})" if missing else "")):
        finish()
    verilator = shutil.which("verilator")
    if not check(verilator is not None, "verilator found"):
        finish()

    # Hold the partition netlist to the lane count
    ok, text = lane_match(netlist if level == PARTITION else Path(args.partition_netlist), lanes)
    if not check(ok, text):
        finish()

    # Copy the inputs, since the flow may rewrite them during the run
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    print(f"copying {netlist} and {chain_file} to {build}", flush=True)
    copy_without_fill(netlist, build / "netlist.v")
    shutil.copy(chain_file, build / "scan_chains.txt")
    sources = [build / "netlist.v"]
    if level != PARTITION:
        copy_without_fill(args.partition_netlist, build / "partition.v")
        shutil.copy(args.partition_chains, build / "partition_chains.txt")
        sources.append(build / "partition.v")

    # Read the chain order
    try:
        chains = read_chains(build / "scan_chains.txt")
        partition_chains = None
        if level != PARTITION:
            partition_chains = read_chains(build / "partition_chains.txt")
        lengths = {chain: expected_length(members, partition_chains) for chain, members in chains.items()}
    except ValueError as error:
        check(False, f"chain file readable: {error}")
        finish()
    chain_count = max(chains) + 1
    check(sorted(chains) == list(range(chain_count)),
          f"chain file numbers chains 0 to {chain_count - 1} ({len(chains)} found)")
    for chain in sorted(lengths):
        print(f"chain {chain}: {lengths[chain]} flops in the chain file", flush=True)

    # Hold the chain file to the netlist's scan flops
    cells = set()
    scan_flops = 0
    for source in sources:
        used, flops = scan_netlist(source)
        cells |= used
        scan_flops += flops if source.name == "netlist.v" else 0
    partition_count = 0
    if level != PARTITION:
        partition_count = len(re.findall(rf"^\s*{PARTITION}\s+\\?u_ant\d+\s", (build / "netlist.v").read_text(), re.M))
        scan_flops += partition_count * scan_netlist(build / "partition.v")[1]
    listed = sum(lengths.values())
    check(listed == scan_flops, f"chain file lists {listed} flops, netlist has {scan_flops} scan flops"
          + (f" ({partition_count} partitions)" if partition_count else ""))
    names = [name for members in chains.values() for name in members if not PARTITION_HOP.match(name)]
    check(len(names) == len(set(names)), f"no flop listed twice ({len(names) - len(set(names))} repeats)")
    spares = spare_flops(build / "netlist.v")
    chained = sorted(set(spares) & {name.replace("\\", "") for name in names})
    check(not chained, f"{len(spares)} spare flops outside the chains"
          + (f", but {len(chained)} in them: {', '.join(chained[:3])}" if chained else ""))

    # Write the models and the harness
    missing = write_cells(cells, build / "cells.v")
    check(not missing, f"a model for each of {len(cells)} cells" + (f" (none for {', '.join(missing)})" if missing else ""))
    ports = read_ports(build / "netlist.v", level)
    port_names = {name for _, _, name in ports}
    if not check({"scan_en", "scan_in", "scan_out"} <= port_names, "scan ports on the netlist"):
        finish()
    width = next(width for _, width, name in ports if name == "scan_in")
    check(width == chain_count, f"scan_in has {width} bits for {chain_count} chains")
    longest = max(lengths.values())
    cycles = LEAD_IN + longest + TAIL
    bits = make_pattern(chain_count, cycles, args.seed)
    with open(build / "pattern.mem", "w") as writer:
        for cycle in range(cycles):
            writer.write("".join(str(bits[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    write_harness(level, ports, chain_count, cycles, build / "scan_shift_tb.sv")

    # Build the simulation
    print(f"building with verilator on cores {args.cpus}", flush=True)
    command = ["taskset", "-c", args.cpus, verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "-j", str(args.threads), "--output-split", "20000", "-CFLAGS", "-O1",
               "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-o", "scan_shift_tb",
               str(build / "cells.v"), str(models[0]), *map(str, sources), str(build / "scan_shift_tb.sv")]
    (build / "build.cmd").write_text(" ".join(command) + "\n")
    status, seconds = run(command, build / "build.log")
    if not check(status == 0, f"verilator build ({seconds:.0f} s, log {build / 'build.log'})"):
        finish()

    # Shift the pattern through every chain
    print(f"shifting {cycles} cycles", flush=True)
    status, seconds = run(["taskset", "-c", args.cpus, str(build / "obj/scan_shift_tb"), "+verilator+rand+reset+2",
                           f"+verilator+seed+{args.seed}"], build / "shift.log", cwd=build)
    outputs = [[] for _ in range(chain_count)]
    done = False
    for line in (build / "shift.log").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "out":
            word = fields[2]
            for chain in range(chain_count):
                character = word[chain_count - 1 - chain]
                outputs[chain].append(int(character) if character in "01" else -1)
        elif line.strip() == "shift done":
            done = True
    if not check(status == 0 and done and len(outputs[0]) == cycles,
                 f"shift simulation ran {len(outputs[0])} of {cycles} cycles ({seconds:.0f} s)"):
        finish()

    # Judge each chain by the scan input that its output follows
    for chain in range(chain_count):
        flops = lengths[chain]
        inverted = flops % 2
        found = find_source(outputs[chain], bits, longest + TAIL // 2)
        wanted = f"{flops} flops, {'inverting' if inverted else 'not inverting'}"
        if found is None:
            check(False, f"chain {chain}: scan_out[{chain}] follows no scan input (broken), expected {wanted}")
        elif found == (chain, flops, inverted):
            check(True, f"chain {chain}: scan_out[{chain}] follows scan_in[{chain}] through {wanted}")
        else:
            source, delay, polarity = found
            check(False, f"chain {chain}: scan_out[{chain}] follows scan_in[{source}] through {delay} flops, "
                  f"{'inverting' if polarity else 'not inverting'}; expected {wanted}")

    finish()


if __name__ == "__main__":
    main()
