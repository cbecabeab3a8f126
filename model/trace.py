# Per-transfer intermediate values of a case

import argparse
import sys

from .cases import CASES
from .core import LANES
from .generate import build


def format_chain(chain, lanes):
    parts = []
    for lane, state in enumerate(lanes):
        h_i, h_q = state["h_pred"]
        new_i, new_q, l_new = state["new"]
        parts.append(f"  chain {chain} lane {lane}: h_pred ({h_i:5d},{h_q:5d}) L_pred {state['l_pred']:3d}"
                     f"  mf ({state['mf'][0]:7d},{state['mf'][1]:7d}) power {state['power']:6d}"
                     f"  e ({state['error'][0]:6d},{state['error'][1]:6d}) errpow {state['errpow']:7d}"
                     f"  h_new ({new_i:5d},{new_q:5d}) L_new {l_new:3d}")
    return parts


def print_trace(name, first_line=0, count=4, out=sys.stdout):
    functions = {function.__name__: function for function in CASES}
    _, _, _, _, _, model = build(functions[name], trace=True)
    shown = 0
    for record in model.trace:
        if record["cycle"] < first_line:
            continue
        print(f"line {record['cycle']} symbol {record['ordinal']} transfer {record['n']} "
              f"segment {record['segment']} visit {record['visit']} pilot {record['pilot']} "
              f"chvalid {int(record['chvalid'])} L_N {record['noise']} tag {record['tag']:04x}",
              file=out)
        for chain, lanes in enumerate(record["chains"]):
            print("\n".join(format_chain(chain, lanes)), file=out)
        for lane in range(LANES):
            sum_i, sum_q, power = record["combined"][lane]
            x_i, x_q = record["decisions"][lane]
            z_i, z_q = record["normalized"][lane]
            print(f"  lane {lane}: S ({sum_i},{sum_q}) P {power}  x ({x_i},{x_q})  z ({z_i},{z_q})"
                  f"  LLR {record['llrs'][lane]}", file=out)
        shown += 1
        if shown == count:
            break


def main():
    parser = argparse.ArgumentParser(description="Print the model's values per transfer")
    parser.add_argument("case", help="case name, for example workload")
    parser.add_argument("--line", type=int, default=0, help="first stim line to show")
    parser.add_argument("--count", type=int, default=4, help="number of transfers")
    args = parser.parse_args()
    print_trace(args.case, args.line, args.count)


if __name__ == "__main__":
    main()
