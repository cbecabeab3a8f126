# Regenerate the tables package and every test case

import os
import sys
import time
from multiprocessing import Pool

from .cases import CASES
from .core import Demapper, LANES
from .tables import write_package
from .vectors import write_case

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Cases of a one-lane build (DEMAP_LANES=1) go to their own folder
CASE_ROOT = os.path.join(ROOT, "tests", "cases", *([] if LANES == 2 else [f"lanes{LANES}"]))
FLAG_NAMES = {1: "prefix", 2: "reset", 4: "workload"}


def build(case_function, trace=False):
    scenario, description = case_function()
    lines, operations = scenario.finish()
    model = Demapper(trace=trace)
    outputs = model.run(lines, operations)
    return scenario, description, lines, operations, outputs, model


def bit_errors(scenario, outputs):
    # Count hard-decision errors of the data LLRs against the sent bits
    errors = total = 0
    for output in outputs:
        sent = scenario.sent_bits.get(output.cycle)
        if sent is None or output.data == 0:
            continue
        modulation, bits = sent
        for lane in range(LANES):
            for index, bit in enumerate(bits[lane]):
                value = (output.data >> (64 * lane + 8 * index)) & 0xFF
                total += 1
                errors += (value >= 128) != bool(bit)
    return errors, total


def generate(case_function):
    started = time.time()
    scenario, description, lines, operations, outputs, _ = build(case_function)
    folder = os.path.join(CASE_ROOT, scenario.name)
    info = write_case(folder, lines, operations, outputs, scenario.flags)
    errors, total = bit_errors(scenario, outputs)
    size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
    return dict(name=scenario.name, description=description, info=info, size=size,
                errors=errors, bits=total, seconds=time.time() - started)


def readme(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "Each folder holds one case for the top-level testbench, written by",
        "``python3 -m model.generate`` from the reference model. Do not edit them by hand,",
        "because the generator gives the same bytes on every run.",
        "",
    ] if LANES == 2 else [
        "Test cases at one lane",
        "======================",
        "",
        "Each folder holds one case for the testbench of a one-lane build, written by",
        "``DEMAP_LANES=1 python3 -m model.generate`` (``make cases LANES=1``) from the",
        "reference model. Do not edit them by hand, because the generator gives the same",
        "bytes on every run. A transfer carries one RE in sample slot 0, slot 1 holds junk,",
        "and only carriers 0 and 1 are served.",
        "",
    ]
    lines += [
        "A case has four files of plain hex, one value per line, read with ``$readmemh``.",
        "``stim.hex`` has one line per clk_core cycle (``llr_ready``, ``rst_core_n``,",
        "``smp_valid``, ``smp_tag`` and the samples). ``regs.hex`` lists the register",
        "operations with the cycle at which each starts. ``expect.hex`` lists every expected",
        "LLR transfer with the stim line of its input, its symbol ordinal and a last-of-symbol",
        "flag. ``info.hex`` gives the three line counts and the case flags (1: a symbol may",
        "end early at back-pressure, 2: resets checked as the case describes, 4: workload).",
        "",
        "Every register operation starts at least 150 cycles before the last stim line.",
        "",
        "=================  ======  ======  =====  ========================================",
        f"{'case':<17}  {'stim':>6}  {'regs':>6}  {'flags':>5}  content",
        "=================  ======  ======  =====  ========================================",
    ]
    for result in results:
        stim, regs, _, flags = result["info"]
        lines.append(f"{result['name']:<17}  {stim:>6}  {regs:>6}  {flags:>5}  {result['description']}")
    lines.append("=================  ======  ======  =====  ========================================")
    lines.append("")
    return "\n".join(lines)


def main():
    started = time.time()
    print(f"writing {write_package(ROOT)}")
    os.makedirs(CASE_ROOT, exist_ok=True)
    with Pool(4) as pool:
        results = pool.map(generate, CASES)
    for result in results:
        stim, regs, expect, flags = result["info"]
        rate = result["errors"] / max(1, result["bits"])
        print(f"{result['name']:<14} stim {stim:6d}  regs {regs:3d}  expect {expect:6d}  "
              f"flags {flags}  {result['size'] / 1e6:5.2f} MB  bit errors {rate:.4f}  "
              f"{result['seconds']:.1f} s")
    with open(os.path.join(CASE_ROOT, "README.rst"), "w") as handle:
        handle.write(readme(results))
    total = sum(result["info"][0] for result in results)
    print(f"{len(results)} cases, {total} stim lines, {time.time() - started:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
