# Case files for the testbench

import os

from .fixed import to_unsigned

OP_CODES = {"write": 0, "read": 1, "reset": 2}
END_OF_LIST = 3


def stim_line(line):
    ready, reset_n, valid, tag, samples = line
    value = ready << 271 | reset_n << 270 | valid << 268 | tag << 256
    if samples is not None:
        for chain, lanes in enumerate(samples):
            smp_i = to_unsigned(lanes[0][0], 16) | to_unsigned(lanes[1][0], 16) << 16
            smp_q = to_unsigned(lanes[0][1], 16) | to_unsigned(lanes[1][1], 16) << 16
            value |= smp_i << (64 * chain) | smp_q << (64 * chain + 32)
    return f"{value:068x}"


def register_line(operation):
    data = operation.expected if operation.kind == "read" else operation.data
    mask = operation.mask if operation.kind == "read" else 0
    value = (operation.cycle << 96 | OP_CODES[operation.kind] << 92
             | operation.register << 64 | (data or 0) << 32 | mask)
    return f"{value:032x}"


def expect_line(output):
    value = (output.cycle << 160 | output.ordinal << 152 | int(output.last) << 144
             | output.tag << 128 | output.data)
    return f"{value:048x}"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(folder, lines, operations, outputs, flags):
    os.makedirs(folder, exist_ok=True)
    stim = [stim_line(line) for line in lines]
    regs = [register_line(op) for op in operations]
    regs.append(f"{len(lines) << 96 | END_OF_LIST << 92:032x}")
    expect = [expect_line(output) for output in outputs]
    write_lines(os.path.join(folder, "stim.hex"), stim)
    write_lines(os.path.join(folder, "regs.hex"), regs)
    write_lines(os.path.join(folder, "expect.hex"), expect)
    info = [len(stim), len(regs), len(expect), flags]
    write_lines(os.path.join(folder, "info.hex"), [f"{value:08x}" for value in info])
    return info
