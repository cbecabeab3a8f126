#!/usr/bin/env python3
"""SRAM clocking at the workload"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import power_breakdown as breakdown  # noqa: E402

CLOCK = "clk_core"
# Sign-off prints each rate and duty to six significant digits
PRINTED = 5e-6
# Times in the run's counts carry four decimals of a nanosecond
TIME_SLACK = 1e-4


class Undecided(Exception):
    pass


def say(text):
    print(f"sram_clocking: {text}", flush=True)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def config_name(config):
    data = tomllib.loads(config.read_text())
    name = data.get("name", config.stem)
    for key, value in data.get("vars", {}).items():
        name = name.replace(f"${key}", str(value))
    return name


def applied_period(run):
    """Period of the core clock that the workload applied, from the probe's lines in the run log"""
    log = run / "activity" / "run.log"
    periods = {float(value) for value in re.findall(rf"^SIGNOFF clock {CLOCK} (\S+) \d+$", log.read_text(), re.M)}
    if len(periods) != 1:
        raise Undecided(f"{log} gives {len(periods)} periods of {CLOCK}, not one")
    return periods.pop()


def netlist_srams(run):
    """SRAM instances of the netlist that the workload simulated"""
    netlist = run / "layout" / "final.v"
    names = re.findall(rf"^\s*{breakdown.SRAM}\s+\\?(\S+)\s*\(", netlist.read_text(), re.M)
    if not names:
        raise Undecided(f"no {breakdown.SRAM} in {netlist}")
    return set(names)


def whole(value, what):
    """The whole number that a printed figure stands for"""
    bound = PRINTED * abs(value) + TIME_SLACK
    if not math.isfinite(value) or value < 0 or bound >= 0.5:
        raise Undecided(f"{what} = {value} can't be taken as a whole number")
    nearest = round(value)
    if abs(value - nearest) > bound:
        raise Undecided(f"{what} = {value:.4f} lies {abs(value - nearest):.4f} from a whole number, beyond the {bound:.4f} of rounding")
    return nearest


def check(config, run):
    failures = []

    # Match the run to the configuration
    say(f"run {run}, configuration {config}")
    figures = breakdown.read_figures(run)
    report_name = json.loads((run / "report.json").read_text()).get("name")
    if report_name != config_name(config):
        failures.append(f"the run is of {report_name}, the configuration of {config_name(config)}")

    # Read the workload's length and clock
    length_ns = figures["workload_ns"]
    period_ns = applied_period(run)
    say(f"workload {length_ns:.2f} ns, {CLOCK} at {period_ns:g} ns ({length_ns / period_ns:.1f} cycles)")

    # Collect the SRAMs from both netlist and instance table
    in_netlist = netlist_srams(run)
    srams, _, _ = breakdown.read_instances(run)
    say(f"{len(in_netlist)} SRAMs in the simulated netlist, {len(srams)} in the power instance table")
    for name in sorted(in_netlist - srams.keys(), key=natural):
        failures.append(f"{name} is in the netlist but not in the instance table")
    for name in sorted(srams.keys() - in_netlist, key=natural):
        failures.append(f"{name} is in the instance table but not in the netlist")

    # Read the activity, every line of it
    say("reading the activity")
    activity = breakdown.read_activity(run / "activity" / "activity.tcl", strict=True)

    # Compare clocked and enabled cycles of each SRAM
    print(f"{'SRAM':52s} {'clk toggles':>11s} {'clocked':>8s} {'enabled':>8s}")
    for name in sorted(in_netlist | srams.keys(), key=natural):
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            print(f"{name:52s} {'-':>11s} {'-':>8s} {'-':>8s}  FAIL")
            failures.append(f"{name} has no activity on {'clk' if clock is None else 'ce_in'}")
            continue
        try:
            if not 0 <= enable[1] <= 1:
                raise Undecided(f"{name}.ce_in has a duty of {enable[1]}")
            toggles = whole(clock[0] * length_ns * 1e-9, f"{name}.clk toggles")
            if toggles % 2:
                raise Undecided(f"{name}.clk toggles {toggles} times, so the run ends inside a pulse")
            clocked = toggles // 2
            enabled = whole(enable[1] * length_ns / period_ns, f"{name}.ce_in cycles")
        except Undecided as error:
            print(f"{name:52s} {'?':>11s} {'?':>8s} {'?':>8s}  FAIL")
            failures.append(str(error))
            continue
        verdict = "ok" if clocked == enabled else "FAIL"
        print(f"{name:52s} {toggles:11d} {clocked:8d} {enabled:8d}  {verdict}")
        if clocked != enabled:
            failures.append(f"{name} is clocked in {clocked} cycles and enabled in {enabled}")
    return failures, len(in_netlist | srams.keys())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the run's configuration, such as signoff/antenna.toml")
    parser.add_argument("run", help="a sign-off run's folder with the power check, such as build/signoff/antenna")
    args = parser.parse_args()

    # Treat every reader's stop or error as a failure
    try:
        failures, count = check(Path(args.config), Path(args.run))
    except (OSError, ValueError, KeyError, Undecided, SystemExit) as error:
        failures, count = [str(error) or type(error).__name__], 0

    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        print(f"FAIL: SRAM clocking, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"PASS: SRAM clocking, {count} SRAMs clocked in exactly their enabled cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
