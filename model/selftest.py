# Model self-test

import argparse
import os
import sys

from . import datapath
from .dmrs import GOLD_OFFSET, c_init, gold_sequence
from .fixed import log8, logadd
from .tables import EXP8, GAIN, RECIP, SHRINK, PACKAGE_PATH, package_text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, got, expected):
        self.checks += 1
        if got == expected:
            return
        self.failures += 1
        if isinstance(got, list) and len(got) == len(expected) and len(got) > 8:
            index = next(i for i, (a, b) in enumerate(zip(got, expected)) if a != b)
            print(f"FAIL {name}: first difference at element {index}")
        else:
            print(f"FAIL {name}: got {got}, expected {expected}")


def register_sequence(seed, count):
    # Both shift registers as 31-bit words, bit i holding x(n + i)
    x1, x2 = 1, seed
    values = []
    for n in range(GOLD_OFFSET + count):
        if n >= GOLD_OFFSET:
            values.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return values


def check_dmrs(check, inject):
    check.equal("c_init slot 0 symbol 0", c_init(0, 0, 0, 0), 1 << 17)
    check.equal("c_init slot 79 symbol 13", c_init(79, 13, 65535, 1),
                ((1 << 17) * (14 * 79 + 14) * 131071 + 131071) % (1 << 31))
    for seed in (c_init(3, 2, 1000, 0), c_init(0, 0, 0, 0), 0x5A5A5A5):
        model_seed = seed ^ 1 if inject else seed
        check.equal(f"Gold sequence for c_init {seed:#x}",
                    list(gold_sequence(model_seed)[:256]), register_sequence(seed, 256))


def check_tables(check):
    check.equal("table sizes", (len(GAIN), len(SHRINK), len(RECIP), len(EXP8)), (129, 65, 128, 8))
    check.equal("GAIN ends", (GAIN[0], GAIN[64], GAIN[128]), (4, 512, 1020))
    check.equal("SHRINK ends", (SHRINK[0], SHRINK[56], SHRINK[64]), (0, 5, 8))
    check.equal("RECIP ends", (RECIP[0], RECIP[64], RECIP[127]), (32768, 21845, 16448))
    check.equal("EXP8", EXP8, [256, 235, 215, 197, 181, 166, 152, 140])
    with open(os.path.join(ROOT, PACKAGE_PATH)) as handle:
        check.equal("package matches the tables", handle.read(), package_text())


def check_arithmetic(check, inject):
    check.equal("logadd equal", logadd(100, 100), 108)
    check.equal("logadd 10 apart", logadd(100, 90), 104)
    check.equal("logadd far apart", logadd(100, 60), 100)
    check.equal("logadd top", logadd(250, 250), 255)
    check.equal("LOG8", (log8(0), log8(1), log8(3), log8(0x1F0)), (0, 0, 12, 71))

    # Slicer: QPSK, then 16-QAM on and around its thresholds
    check.equal("QPSK slice", datapath.slicer(50000, -3, 65536, 0), (181, -181))
    expected_16 = (243, -81) if not inject else (243, -80)
    check.equal("16-QAM slice", datapath.slicer(3000, 0, 4096, 1), expected_16)
    check.equal("16-QAM on a threshold", datapath.slicer(-2592, 2592, 4096, 1), (-243, 81))

    # Normalizer and LLRs
    check.equal("normalize", datapath.normalize(1000, -1000, 4096), (250, -250))
    check.equal("QPSK LLR", datapath.llrs(724, -100, 16384, 152, 0, 2), [64, -9, 0, 0, 0, 0, 0, 0])
    check.equal("16-QAM LLR, noise log 0", datapath.llrs(500, -1, 64, 0, 1, 0),
                [127, -20, 127, 127, 0, 0, 0, 0])


def check_workload(check):
    # The decisions must follow the sent bits on a clean channel
    from .cases import workload
    from .core import LANES
    from .generate import bit_errors, build
    scenario, _, _, _, outputs, _ = build(workload)
    errors, total = bit_errors(scenario, outputs)
    check.equal("workload has data bits", total > (50000 if LANES == 2 else 15000), True)
    check.equal("workload bit errors below 1 %", errors < total // 100, True)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--inject", action="store_true",
                        help="feed a wrong c_init and a wrong slicer value, which must fail")
    args = parser.parse_args()
    check = Checker()
    for name, step in (("DMRS", lambda: check_dmrs(check, args.inject)),
                       ("tables", lambda: check_tables(check)),
                       ("arithmetic", lambda: check_arithmetic(check, args.inject)),
                       ("workload", lambda: check_workload(check))):
        before = check.failures
        step()
        print(f"{name}: {'ok' if check.failures == before else 'FAILED'}")
    print(f"{check.checks} checks, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
