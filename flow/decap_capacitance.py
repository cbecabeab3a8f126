#!/usr/bin/env python3
"""Decap cell capacitance and leakage at TT"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
SUFFIX = "_ASAP7_75t_R"
RESULT = re.compile(r"^result (\S+) (\S+)\s*$")


def fail(text):
    raise SystemExit(f"decap_capacitance: {text}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def cell_widths(lef, names):
    widths = {}
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro in names:
            widths[macro] = (float(words[1]), float(words[3]))
    missing = [name for name in names if name not in widths]
    if missing:
        fail(f"no SIZE for {', '.join(missing)} in {lef}")
    return widths


def cell_netlist(netlist, name):
    """The cell and its parasitic subcircuits, with transistors renamed for the model"""
    lines = []
    inside = False
    for line in netlist.read_text().splitlines():
        if line.lower().startswith(".subckt"):
            subckt = line.split()[1]
            inside = subckt == name or subckt.startswith(f"PM_{name}%")
        if inside:
            # Start transistor names with N and drop W, because the compiled BSIM-CMG model
            # is an OSDI device that takes the fin count and rejects a W parameter
            if line[:1] in ("M", "m"):
                line = "N" + re.sub(r"\s+W=\S+", "", line)
            lines.append(line)
        if line.lower().startswith(".ends"):
            inside = False
    if not any(line.split()[1] == name for line in lines if line.lower().startswith(".subckt")):
        fail(f"no subcircuit {name} in {netlist}")
    return "\n".join(lines) + "\n"


def deck(name, models, vdd, step, temperature):
    """AC capacitance at VDD, DC leakage, and the charge that a step of the supply takes"""
    return f"""* {name} between VDD and VSS
.include {models}
.include cell.sp
.temp {temperature}
Vsupply vdd 0 DC {vdd} AC 1 PWL(0 {vdd} 100p {vdd} 110p {vdd + step} 400p {vdd + step})
Xdecap 0 vdd {name}
.control
op
let leakage = -i(Vsupply)
echo result leakage $&leakage
ac lin 3 1e6 1e8 1e8
let farads = -imag(i(Vsupply)) / (2 * pi * frequency)
let low = farads[0]
let high = farads[2]
echo result ac_1MHz $&low
echo result ac_100MHz $&high
tran 0.5p 400p
let charge = integ(-i(Vsupply))
meas tran q_before find charge at=100p
meas tran q_after find charge at=400p
echo result q_before $&q_before
echo result q_after $&q_after
.endc
.end
"""


def simulate(work, name, netlist, models, osdi, args):
    folder = work / name
    folder.mkdir()
    (folder / ".spiceinit").write_text(f"osdi {osdi}\n")
    (folder / "cell.sp").write_text(cell_netlist(netlist, name))
    (folder / "deck.cir").write_text(deck(name, models, args.vdd, args.step, args.temperature))
    try:
        run = subprocess.run(["ngspice", "-b", "deck.cir"], cwd=folder, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"ngspice on {name} took over {args.timeout} s")
    (folder / "ngspice.log").write_text(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = float(match.group(2))
    wanted = ("leakage", "ac_1MHz", "ac_100MHz", "q_before", "q_after")
    if run.returncode != 0 or any(key not in results for key in wanted) or "rror" in run.stdout + run.stderr:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "rror" in line][:3]
        fail(f"ngspice on {name} failed or printed no figures (exit {run.returncode}): {' | '.join(errors)}")
    # Take the leakage charge at the lower supply off the step charge, a bound well under 0.1%
    results["step"] = (results["q_after"] - results["q_before"] - results["leakage"] * 300e-12) / args.step
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", type=float, default=0.7, help="supply in V (default %(default)s)")
    parser.add_argument("--step", type=float, default=0.035, help="supply step for the charge in V (default %(default)s)")
    parser.add_argument("--temperature", type=float, default=25.0, help="C (default %(default)s)")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--work", help="keep the decks and logs in this folder")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one cell (default %(default)s)")
    args = parser.parse_args()

    # Check tools and files
    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "asap7"
    netlist = need(kit / "netlist" / "asap7sc7p5t_28_R.sp")
    models = need(kit / "models" / "ngspice" / f"7nm_{args.corner}.pm")
    osdi = need(kit / "models" / "osdi" / "bsimcmg.osdi")
    lef = need(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" /
               "asap7sc7p5t_28_R_1x_220121a.lef")
    names = [cell + SUFFIX for cell in CELLS]
    widths = cell_widths(lef, names)
    print(f"kit {kit}, {args.corner} at {args.vdd} V and {args.temperature:g} C, step {args.step * 1e3:g} mV")

    # Simulate each cell
    scratch = None if args.work else tempfile.TemporaryDirectory(prefix="decap_")
    work = Path(args.work or scratch.name)
    work.mkdir(parents=True, exist_ok=True)
    figures = {}
    for name in names:
        print(f"simulating {name}", flush=True)
        shutil.rmtree(work / name, ignore_errors=True)
        figures[name] = simulate(work, name, netlist, models, osdi, args)
    if scratch:
        scratch.cleanup()

    # Print per cell and per area
    print(f"{'cell':22s} {'width um':>8s} {'area um2':>8s} {'C ac fF':>8s} {'C step fF':>9s} "
          f"{'fF/um2':>7s} {'leak pA':>8s} {'pA/um2':>7s}")
    for name in names:
        width, height = widths[name]
        area = width * height
        item = figures[name]
        capacitance = item["ac_1MHz"] * 1e15
        if abs(item["ac_100MHz"] - item["ac_1MHz"]) > 0.01 * abs(item["ac_1MHz"]):
            fail(f"{name}: capacitance at 100 MHz differs from 1 MHz by over 1%")
        leakage = item["leakage"] * 1e12
        print(f"{name:22s} {width:8.3f} {area:8.4f} {capacitance:8.3f} {item['step'] * 1e15:9.3f} "
              f"{capacitance / area:7.2f} {leakage:8.2f} {leakage / area:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
