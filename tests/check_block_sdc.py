#!/usr/bin/env python3
"""Check that the hand-off SDC of the block times the routed top as the project's SDC does.

The project's constraints/demap.sdc counts its port budgets from the mean register clock arrival
through the sign-off helper (at_mean_arrival), which names a reference register. The hand-off
SDC, constraints/demap_block_MODE_CORNER.sdc, gives the same budgets as plain numbers: the budget
plus (inputs) or less (outputs) that register's clock arrival at the corner, the late arrival for
-max and the early one for -min, which is the arrival that the timer takes from a reference pin.
The arrival differs by corner, so each mode has one file for each corner.

For each mode and corner, the routed top (its final netlist, the partitions by their Liberty views
of that corner, the top's parasitics of that corner) is timed once with each SDC, each in a session
of its own. The two reports must agree on the number of endpoints and, for setup and hold, on the
worst slack and the number of endpoints of each path group and each port group.

--write first writes the hand-off files from the project's sessions, with the reference arrivals
that they measured; run it whenever the top is routed again.

The timing tool is given by the environment: VIEWS_TOOL (the command, with its CPU pinning),
PLATFORM_DIR, THREADS, VIEWS_DIR (the views folder, with the top's parasitics), TOP_NETLIST,
PARTITION_VIEWS and PARTITION_LEF.
"""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_PS = 0.002
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")

# Port budgets of constraints/demap.sdc in ps, by mode: (ports, clock, kind, -max, -min)
SAMPLE = "smp_i0[*] smp_q0[*] smp_i1[*] smp_q1[*] smp_i2[*] smp_q2[*] smp_i3[*] smp_q3[*] smp_tag[*] smp_valid"
LLR_OUT = "llr_data[*] llr_tag[*] llr_valid"
REG_IN = "reg_req reg_we reg_addr[*] reg_wdata[*]"
REG_OUT = "reg_rdata[*] reg_ack"
CORE_SCAN_IN = " ".join(f"scan_in[{bit}]" for bit in range(8))
CORE_SCAN_OUT = " ".join(f"scan_out[{bit}]" for bit in range(8))
BUDGETS = {
    "func": [
        ("Sample interface", SAMPLE, "clk_core", "input", 380, 0),
        ("LLR interface", LLR_OUT, "clk_core", "output", 475, 0),
        (None, "llr_ready", "clk_core", "input", 475, 0),
        ("Register interface", REG_IN, "clk_reg", "input", 2250, 0),
        (None, REG_OUT, "clk_reg", "output", 2250, 0),
        ("Scan ports, half a period each way", CORE_SCAN_IN, "clk_core", "input", "half", 0),
        (None, CORE_SCAN_OUT, "clk_core", "output", "half", 0),
        (None, "scan_in[8]", "clk_reg", "input", 2500, 0),
        (None, "scan_out[8]", "clk_reg", "output", 2500, 0),
    ],
    "shift": [
        ("Sample, LLR and core scan ports", SAMPLE, "clk_core", "input", 3000, 0),
        (None, "llr_ready", "clk_core", "input", 3000, 0),
        (None, CORE_SCAN_IN, "clk_core", "input", 3000, 0),
        (None, LLR_OUT, "clk_core", "output", 3000, 0),
        (None, CORE_SCAN_OUT, "clk_core", "output", 3000, 0),
        ("Register interface and register scan ports", REG_IN, "clk_reg", "input", 3000, 0),
        (None, "scan_in[8]", "clk_reg", "input", 3000, 0),
        (None, REG_OUT, "clk_reg", "output", 3000, 0),
        (None, "scan_out[8]", "clk_reg", "output", 3000, 0),
    ],
}
# Clock periods (clk_core, clk_reg) by speed grade, empty for the 1.05 GHz block, and mode
# The core scan ports take half the clk_core period, rounded down as the grade's SDC gives it.
PERIODS = {
    "": {"func": (952, 5000), "shift": (10000, 10000)},
    "1g2": {"func": (833, 5000), "shift": (10000, 10000)},
}
REG_SETUP_UNCERTAINTY = {"func": 150, "shift": 30}
GRADE = os.environ.get("GRADE") or ""
GRADE_SUFFIX = f"_{GRADE}" if GRADE else ""


def block_sdc_text(mode, corner, references, source, project="constraints/demap.sdc", grade=""):
    """The hand-off SDC of one mode and corner, from the reference arrivals {clock: (pin, late, early)}."""
    core_period, reg_period = PERIODS[grade][mode]
    title = "Demapper block constraints" + (" of the 1.2 GHz grade" if grade == "1g2" else "")
    lines = [
        f"# {title} for integration: {mode} mode, {corner.upper()} corner",
        "#",
        "# Written by tests/check_block_sdc.py --write, which checks that this file times the routed top as",
        f"# {project} does ({source}). Times in ps, as in the Liberty views.",
        "#",
        f"# The port delays are plain numbers, with no helper file. Each is a budget of {project},",
        "# which counts from the mean register clock arrival, plus (inputs) or less (outputs) the clock",
        "# arrival at the register nearest that mean at this corner: the late arrival for -max and the early",
        "# one for -min. Time the block with its clocks propagated.",
    ]
    for clock in sorted(references):
        pin, late, early = references[clock]
        lines.append(f"#   {clock}: {pin}, late {late:.4f}, early {early:.4f}")
    lines += [
        "",
        "# Clocks",
        f"create_clock -name clk_core -period {core_period} [get_ports clk_core]",
        "set_clock_uncertainty -setup 30 [get_clocks clk_core]",
        "set_clock_uncertainty -hold 8 [get_clocks clk_core]",
        f"create_clock -name clk_reg -period {reg_period} [get_ports clk_reg]",
        f"set_clock_uncertainty -setup {REG_SETUP_UNCERTAINTY[mode]} [get_clocks clk_reg]",
        "set_clock_uncertainty -hold 8 [get_clocks clk_reg]",
        "",
        "# Scan enable",
        "# scan_en selects the mode: 0 for functional and capture timing, 1 for shift.",
        f"set_case_analysis {1 if mode == 'shift' else 0} [get_ports scan_en]",
        "",
        "# On-chip variation",
        "set_timing_derate -early 0.95 -cell_delay",
        "set_timing_derate -late 1.05 -cell_delay",
        "set_timing_derate -early 0.95 -net_delay",
        "set_timing_derate -late 1.05 -net_delay",
        "# The SRAM has only a typical view, so it carries twice the derate.",
        "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]",
        "set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]",
        "",
        "# Port drivers and loads",
        "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]",
        "set_load 10 [all_outputs]",
        "",
        "# Port delays",
    ]
    for comment, ports, clock, kind, late_budget, early_budget in BUDGETS[mode]:
        if comment:
            lines.append(f"# {comment}")
        _, late, early = references[clock]
        if late_budget == "half":
            late_budget = core_period // 2
        sign = 1 if kind == "input" else -1
        for side, budget, arrival in (("max", late_budget, late), ("min", early_budget, early)):
            value = budget + sign * arrival
            lines.append(f"set_{kind}_delay -clock {clock} -{side} {value:.4f} [get_ports {{{ports}}}]")
    lines += [
        "",
        "# Asynchronous resets",
        "# Each reset pin feeds its own domain's synchronizer. Bound the path to one period of that",
        "# clock, and waive hold because the synchronizer takes any arrival.",
        f"set_max_delay -ignore_clock_latency {core_period} -from [get_ports rst_core_n]",
        "set_false_path -hold -from [get_ports rst_core_n]",
        f"set_max_delay -ignore_clock_latency {reg_period} -from [get_ports rst_reg_n]",
        "set_false_path -hold -from [get_ports rst_reg_n]",
        "",
        "# Register file crossings",
        "# Configuration and status cross by a request and acknowledge handshake whose data is held",
        "# until acknowledged. Bound each crossing to one clk_core period, and waive hold between the",
        "# asynchronous clocks.",
        f"set_max_delay -ignore_clock_latency {core_period} -from [get_clocks clk_reg] -to [get_clocks clk_core]",
        "set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]",
        f"set_max_delay -ignore_clock_latency {core_period} -from [get_clocks clk_core] -to [get_clocks clk_reg]",
        "set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]",
    ]
    return "\n".join(lines) + "\n"


def env_path(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"check_block_sdc: set {name}")
    return os.path.abspath(value)


def time_top(sdc, mode, corner, report, log):
    """Time the routed top with one SDC in a session of its own; return its wall and CPU time, or None."""
    env = dict(os.environ)
    env.update(
        VIEWS_STEP="time",
        CORNER=corner,
        SIGNOFF_MODE=mode,
        VIEWS_SDC=os.path.abspath(sdc),
        VIEWS_REPORT=os.path.abspath(report),
        VIEWS_DIR=env_path("VIEWS_DIR"),
    )
    tool = shlex.split(os.environ.get("VIEWS_TOOL", ""))
    if not tool:
        sys.exit("check_block_sdc: set VIEWS_TOOL")
    command = tool + ["-threads", os.environ.get("THREADS", "1"), "-exit", "-no_init",
                      os.path.join(ROOT, "flow", "views.tcl")]
    start = time.time()
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT, cwd=os.path.dirname(log))
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
    if process.returncode != 0 or not os.path.exists(report):
        with open(log) as output:
            tail = output.readlines()[-20:]
        sys.stdout.write("".join("  " + line for line in tail))
        return None
    return f"{time.time() - start:.0f} s, CPU {usage.ru_utime + usage.ru_stime:.0f} s"


def read_report(path):
    """{key: (worst, count)} of the figures, and {clock: (pin, late, early)} of the references."""
    figures = {}
    references = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "reference":
                clock, pin, late, early = words[1:5]
                references[clock] = (pin, float(late), float(early))
            elif words[0] == "endpoints":
                figures[("endpoints", words[1])] = (None, int(words[2]))
            elif words[0] in ("group", "ports"):
                kind, name, side, worst, count = words[:5]
                figures[(kind, name, side)] = (None if worst == "none" else float(worst), int(count))
    return figures, references


def compare(project, block):
    """The differences between two reports' figures, as lines."""
    differences = []
    for key in sorted(set(project) | set(block), key=str):
        label = " ".join(key)
        if key not in project or key not in block:
            differences.append(f"{label}: only in the {'project' if key in project else 'block'} SDC's report")
            continue
        (worst_p, count_p), (worst_b, count_b) = project[key], block[key]
        same_worst = (worst_p is None and worst_b is None) or (
            worst_p is not None and worst_b is not None and abs(worst_p - worst_b) <= TOLERANCE_PS)
        if not same_worst or count_p != count_b:
            differences.append(f"{label}: slack {worst_p} against {worst_b} ps, endpoints {count_p} against {count_b}")
    return differences


def check_pair(args, netlist, mode, corner):
    """Time one mode and corner with both SDCs; return (passed, lines), printing as it goes."""
    def say(line):
        print(line, flush=True)
        return line
    folder = os.path.abspath(os.path.join(args.out, mode, corner))
    os.makedirs(folder, exist_ok=True)
    block_sdc = args.block.format(mode=mode, corner=corner)

    project_report = os.path.join(folder, "project.txt")
    seconds = time_top(args.project, mode, corner, project_report, os.path.join(folder, "project.log"))
    if seconds is None:
        return False, [say(f"FAIL {mode} {corner}: the session with {args.project} stopped")]
    say(f"timed {mode} {corner} with {args.project} in {seconds}")
    project, references = read_report(project_report)
    if args.write:
        with open(block_sdc, "w") as output:
            output.write(block_sdc_text(mode, corner, references,
                                        f"routed top {os.path.basename(netlist)}, parasitics demap_{corner}.spef",
                                        args.project, GRADE))
        say(f"wrote {block_sdc}")
    if not os.path.exists(block_sdc):
        return False, [say(f"FAIL {mode} {corner}: no {block_sdc}")]

    block_report = os.path.join(folder, "block.txt")
    seconds = time_top(block_sdc, mode, corner, block_report, os.path.join(folder, "block.log"))
    if seconds is None:
        return False, [say(f"FAIL {mode} {corner}: the session with {block_sdc} stopped")]
    say(f"timed {mode} {corner} with {block_sdc} in {seconds}")
    block, _ = read_report(block_report)

    differences = compare(project, block)
    if differences:
        lines = [f"FAIL {mode} {corner}: {len(differences)} of {len(project)} figures differ"]
        lines += [f"FAIL {mode} {corner} {difference}" for difference in differences]
        return False, [say(line) for line in lines]
    setup = min((worst for key, (worst, _) in project.items()
                 if key[0] == "group" and key[2] == "setup" and worst is not None), default=None)
    hold = min((worst for key, (worst, _) in project.items()
                if key[0] == "group" and key[2] == "hold" and worst is not None), default=None)
    return True, [say(f"PASS {mode} {corner}: {len(project)} figures agree; worst setup {setup} ps, "
                      f"hold {hold} ps, {project[('endpoints', 'constrained')][1]} constrained endpoints")]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--project", default=f"constraints/demap{GRADE_SUFFIX}.sdc",
                        help="the project's SDC (default %(default)s, by GRADE)")
    parser.add_argument("--block", default=f"constraints/demap{GRADE_SUFFIX}_block_{{mode}}_{{corner}}.sdc",
                        help="the hand-off SDC, with {mode} and {corner} (default %(default)s, by GRADE)")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--out", default=f"build{'/grade' + GRADE if GRADE else ''}/checks/block_sdc")
    parser.add_argument("--jobs", type=int, default=1, help="mode and corner pairs timed side by side")
    parser.add_argument("--write", action="store_true", help="write the hand-off SDC from the project's sessions first")
    args = parser.parse_args()
    if GRADE not in PERIODS:
        sys.exit(f"check_block_sdc: GRADE is empty or 1g2, not {GRADE}")

    netlist = env_path("TOP_NETLIST")
    views = env_path("VIEWS_DIR")
    for corner in args.corners:
        spef = os.path.join(views, f"demap_{corner}.spef")
        if not os.path.exists(spef):
            sys.exit(f"check_block_sdc: no parasitics {spef}; run make views first")
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: check_pair(args, netlist, *pair), pairs))
    summary_lines = [f"project {args.project}", f"block {args.block}", f"netlist {netlist}"]
    passed = failed = 0
    for (mode, corner), (ok, lines) in zip(pairs, results):
        summary_lines += lines
        if ok:
            passed += 1
        else:
            failed += 1
    summary_lines.append(f"{passed} passed, {failed} failed")
    print(summary_lines[-1])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write("\n".join(summary_lines) + "\n")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
