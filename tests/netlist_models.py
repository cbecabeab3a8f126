"""Cell models for simulating a routed netlist"""

import os
import re
from pathlib import Path

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
CLOCK_GATE_MODEL = Path("tb/models/ICGx1_ASAP7_75t_R.sv")
SRAM_MODEL = Path("tb/models/fakeram_256x128.sv")
PACKAGE = Path("rtl/demap_pkg.sv")
SRAM_LINE = re.compile(r"^\s*fakeram_256x128\s+\\?\S+\s*\(")
FILL_CELL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s+\S")
SCAN_CELL = re.compile(r"^\s*SDF[HL]\w*_ASAP7_75t_(?:R|L|SL)\s+\\?(\S+)")

# Flops as clocked assignments: the kit's table models update in the active region, so in a
# zero-delay run a flop on a short clock branch shifts into one on a longer branch in the same
# edge and a scan chain reads short.
FLOP_MODELS = (
    (re.compile(r"^SDFH"), "output reg QN; input D, SE, SI, CLK;", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (re.compile(r"^SDFL"), "output reg QN; input D, SE, SI, CLK;", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (re.compile(r"^DFFHQN"), "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    (re.compile(r"^DFFLQN"), "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    (re.compile(r"^DFFHQx"), "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    (re.compile(r"^DFFLQx"), "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
)


# Simulated clk_core period of each speed grade, in ns
# The benches toggle the clock every half period rounded to the picosecond, so the 1.2 GHz grade
# is simulated at 0.8325 ns (832 ps), because at 0.833 (834 ps) Verilator misses a falling edge
# that meets a core reset drive and the SRAM wrapper's assertion fails.
SIMULATION_PERIOD_NS = {"": 0.952, "1g2": 0.8325}


def settings():
    """Return (build, lanes, grade, checks) from BUILD, LANES, GRADE and CHECKS_DIR, or raise ValueError

    The one-lane checks must never write into the two-lane build folder, so LANES=1 needs a
    BUILD of its own (build/lanes1). The 1.2 GHz grade (GRADE=1g2) is built at two lanes in
    build/grade1g2, which is also its default, and never in the other products' folders.
    """
    lanes = os.environ.get("LANES") or "2"
    if lanes not in ("1", "2"):
        raise ValueError(f"LANES must be 1 or 2, not {lanes}")
    grade = os.environ.get("GRADE") or ""
    if grade not in SIMULATION_PERIOD_NS:
        raise ValueError(f"GRADE must be empty or 1g2, not {grade}")
    if grade and lanes != "2":
        raise ValueError(f"GRADE={grade} is built at two lanes only, not LANES={lanes}")
    build = Path(os.environ.get("BUILD") or (f"build/grade{grade}" if grade else "build"))
    if lanes != "2" and os.path.normpath(build) == "build":
        raise ValueError(f"LANES={lanes} needs a build folder of its own, such as BUILD=build/lanes{lanes}")
    if grade and os.path.normpath(build) in ("build", "build/lanes1"):
        raise ValueError(f"GRADE={grade} needs a build folder of its own, such as BUILD=build/grade{grade}")
    checks = Path(os.environ.get("CHECKS_DIR") or build / "checks")
    return build, int(lanes), grade, checks


def signoff_level(level, lanes, grade=""):
    """Name of a level in sign-off, such as antenna_1l at one lane or demap_1g2 for the grade"""
    name = level if lanes == 2 else f"{level}_{lanes}l"
    return f"{name}_{grade}" if grade else name


def lane_defines(lanes, grade=""):
    """Simulator defines of a lane count and grade"""
    defines = [] if lanes == 2 else [f"+define+DEMAP_LANES={lanes}"]
    if grade == "1g2":
        defines.append("+define+DEMAP_1G2")
    return defines


def case_folder(lanes):
    return Path("tests/cases") if lanes == 2 else Path(f"tests/cases/lanes{lanes}")


def store_srams(lanes):
    """SRAMs of the partition's estimate store at a lane count, as the package sizes it"""
    match = re.search(r"\bSTORE_MACROS\s*=\s*LANES\s*==\s*1\s*\?\s*(\d+)\s*:\s*(\d+)\s*;", PACKAGE.read_text())
    if not match:
        return None
    return int(match.group(1) if lanes == 1 else match.group(2))


def lane_match(partition_netlist, lanes):
    """Return (ok, text): whether a partition netlist was built at the lane count"""
    with open(partition_netlist) as netlist:
        found = sum(1 for line in netlist if SRAM_LINE.match(line))
    wanted = store_srams(lanes)
    if wanted is None:
        return False, f"no STORE_MACROS line in {PACKAGE} to size the partition at {lanes} lanes"
    if found == wanted:
        return True, f"partition netlist holds {found} SRAMs, as a {lanes}-lane build needs"
    return False, (f"partition netlist holds {found} SRAMs, but a {lanes}-lane build needs {wanted}: "
                   "set LANES and BUILD for the same build")


def kit_folder():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def split_modules(text, keyword):
    """Return {name: text} of every module or primitive in a file"""
    found = {}
    pattern = re.compile(rf"^\s*{keyword}\s+(\w+)\b.*?^\s*end{keyword}\b", re.S | re.M)
    for match in pattern.finditer(text):
        found[match.group(1)] = match.group(0)
    return found


def scan_netlist(path):
    """Return the cells that a netlist uses and its count of scan flops, spare flops aside"""
    cells = set()
    scan_flops = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if match:
                cells.add(match.group(1))
                flop = SCAN_CELL.match(line)
                if flop and not flop.group(1).startswith("spare_"):
                    scan_flops += 1
    return cells, scan_flops


def spare_flops(path):
    """Return the names of a netlist's spare scan flops, which stay outside the chains"""
    names = []
    with open(path) as netlist:
        for line in netlist:
            flop = SCAN_CELL.match(line)
            if flop and flop.group(1).startswith("spare_"):
                names.append(flop.group(1))
    return names


def copy_without_fill(source, target):
    """Copy a netlist without its fill and tap cells, which have no pins"""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not FILL_CELL.match(line):
                writer.write(line)


def write_cells(cells, target):
    """Write a model for each used cell, the kit's RVT model under each threshold's name

    Returns the cells that have no model.
    """
    kit = kit_folder()
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit / name).read_text()
        modules.update(split_modules(text, "module"))
        primitives.update(split_modules(text, "primitive"))
    gate_text = CLOCK_GATE_MODEL.read_text()
    missing = []
    with open(target, "w") as writer:
        writer.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            writer.write(text + "\n\n")
        for cell in sorted(cells):
            if FILL_CELL.match(f"{cell} x ();"):
                continue
            base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
            flop = next((model for model in FLOP_MODELS if model[0].match(base)), None)

            # Use the bench's clock gate model for every size
            if base.startswith("ICG"):
                text = re.sub(r"\bmodule\s+ICGx1_ASAP7_75t_R\b", f"module {cell}", gate_text)
            elif flop:
                pins = ", ".join(re.findall(r"\b(QN|Q|D|SE|SI|CLK)\b", flop[1]))
                text = f"module {cell} ({pins});\n  {flop[1]}\n  {flop[2]}\nendmodule"
            elif base in modules:
                text = re.sub(rf"\bmodule\s+{base}\b", f"module {cell}", modules[base], count=1)
            else:
                missing.append(cell)
                continue
            writer.write(text + "\n\n")
    return missing


def top_partition_count(path, partition="antenna"):
    """Count the instances of the partition in a top-level netlist"""
    pattern = re.compile(rf"^\s*{partition}\s+\\?\S+\s*\(")
    with open(path) as netlist:
        return sum(1 for line in netlist if pattern.match(line))


def defined_modules(path):
    """Return the names of the modules that a netlist defines"""
    pattern = re.compile(r"^\s*module\s+\\?(\w+)")
    with open(path) as netlist:
        return [match.group(1) for match in map(pattern.match, netlist) if match]


def write_top_sources(top_netlist, partition_netlist, build, top="demap", partition="antenna"):
    """Copy a top's routed netlist and its partition's without fill and tap cells, and model their cells

    Returns (sources, notes, problems): the files to simulate in order (cell models, partition, top,
    SRAM model), lines that describe them, and whatever keeps them from forming the design.
    """
    build = Path(build)
    top_copy = build / "top.v"
    partition_copy = build / "partition.v"
    copy_without_fill(top_netlist, top_copy)
    copy_without_fill(partition_netlist, partition_copy)
    problems = []
    top_modules = defined_modules(top_copy)
    partition_modules = defined_modules(partition_copy)
    if top not in top_modules:
        problems.append(f"{top_netlist} defines no module {top} (defines {', '.join(top_modules) or 'none'})")
    if partition not in partition_modules:
        problems.append(f"{partition_netlist} defines no module {partition}")
    if partition in top_modules:
        problems.append(f"{top_netlist} defines the partition {partition} itself, which would hide the partition's netlist")
    copies = top_partition_count(top_copy, partition)
    if copies == 0:
        problems.append(f"{top_netlist} has no instance of {partition}")
    top_cells, top_flops = scan_netlist(top_copy)
    partition_cells, partition_flops = scan_netlist(partition_copy)
    missing = write_cells(top_cells | partition_cells, build / "cells.v")
    if missing:
        problems.append(f"no model for {', '.join(sorted(missing))}")
    notes = [
        f"top netlist {top_netlist}: {len(top_cells)} cell types, {top_flops} scan flops, {copies} copies of {partition}",
        f"partition netlist {partition_netlist}: {len(partition_cells)} cell types, {partition_flops} scan flops",
        f"cell models for {len(top_cells | partition_cells)} cell types in {build / 'cells.v'}",
    ]
    sources = [build / "cells.v", partition_copy, top_copy, SRAM_MODEL]
    return [str(path) for path in sources], notes, problems


NETLIST_CHECKS = Path("tb/netlist_checks.sv")
REGISTER_LINE = re.compile(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s+\\(\S+)\s+\(")
STORE_SRAM_LINE = re.compile(r"^\s*fakeram_256x128\s+\\u_estimate_store\.gen_store\[(\d+)\]\.u_sram\.u_macro\s+\(")


def register_values(path, prefixes):
    """Return {register bit: expression of its value} for the flops whose names start with a prefix

    Synthesis keeps each register's name up to a '$' suffix of its own, and the flops drive QN
    or Q by cell type.
    """
    values = {}
    with open(path) as netlist:
        for line in netlist:
            match = REGISTER_LINE.match(line)
            if not match or not match.group(2).startswith(prefixes):
                continue
            cell, instance = match.groups()
            name = instance.split("$")[0]
            if cell.startswith(("SDFH", "SDFL", "DFFHQN", "DFFLQN")):
                values.setdefault(name, []).append(f"~\\{instance} .QN")
            elif cell.startswith(("DFFHQx", "DFFLQx")):
                values.setdefault(name, []).append(f"\\{instance} .Q")
            else:
                values.setdefault(name, []).append(f"no output pin known for {cell}")
    return values


def write_netlist_checks(top_netlist, partition_netlist, target):
    """Bind the netlist checks (tb/netlist_checks.sv) to the registers of a top and its partition

    Returns (sources, notes, problems): the checker file and the binds to simulate after the
    netlists, lines that describe them, and the registers that could not be bound.
    """
    problems = []
    wanted = []

    def take(values, name):
        found = values.get(name, [])
        wanted.append(name)
        if len(found) != 1 or found[0].startswith("no output"):
            problems.append(f"{name}: {'; '.join(found) or 'no such register'}")
            return "1'bx"
        return found[0]

    # Store registers and SRAM enables of the partition
    with open(partition_netlist) as netlist:
        macros = sorted(int(match.group(1)) for match in map(STORE_SRAM_LINE.match, netlist) if match)
    if not macros or macros != list(range(len(macros))):
        problems.append(f"store SRAMs of {partition_netlist} are numbered {macros}")
    store = register_values(partition_netlist, ("u_estimate_store.",))
    entries = [int(name.split("[")[1].rstrip("]")) for name in store if name.startswith("u_estimate_store.u_write_queue.entries[")]
    width = (max(entries) + 1) // 2 if entries else 0
    queue = "u_estimate_store.u_write_queue"
    count = [take(store, f"{queue}.count[{bit}]") for bit in (1, 0)]
    read_pointer = take(store, f"{queue}.read_pointer")

    # Take each entry's SRAM number from its top four bits, address bits 11 to 8
    head_macro = [take(store, f"{queue}.entries[{entry * width + bit}]") for entry in (1, 0) for bit in range(width - 1, width - 5, -1)]
    write_select = [take(store, f"u_estimate_store.write_select[{macro}]") for macro in reversed(macros)]
    enable = [f"\\u_estimate_store.gen_store[{macro}].u_sram.u_macro .ce_in" for macro in reversed(macros)]

    # Bank select and its copies in the top, with the synchronized core reset
    banks = register_values(top_netlist, ("u_banks.bank", "u_core_reset.u_sync.q"))
    groups = sum(1 for name in banks if name.startswith("u_banks.bank_copy["))
    bank_copy = [take(banks, f"u_banks.bank_copy[{group}]") for group in range(groups - 1, -1, -1)]
    bank = take(banks, "u_banks.bank")
    core_reset = take(banks, "u_core_reset.u_sync.q")
    if groups == 0:
        problems.append(f"{top_netlist} has no u_banks.bank_copy register")

    def join(values):
        return "{" + ", ".join(values) + "}"

    text = (
        "// Netlist check binds\n\n"
        f"bind antenna store_netlist_checks #(.MACROS({len(macros)})) u_store_checks (\n"
        "  .clk          (clk_core),\n"
        "  .rst_n        (rst_n),\n"
        f"  .count        ({join(count)}),\n"
        f"  .read_pointer ({read_pointer}),\n"
        f"  .head_macro   ({join(head_macro)}),\n"
        f"  .write_select ({join(write_select)}),\n"
        f"  .enable       ({join(enable)})\n"
        ");\n\n"
        f"bind demap bank_netlist_checks #(.GROUPS({groups})) u_bank_checks (\n"
        "  .clk       (clk_core),\n"
        f"  .rst_n     ({core_reset}),\n"
        f"  .bank      ({bank}),\n"
        f"  .bank_copy ({join(bank_copy)})\n"
        ");\n"
    )
    Path(target).write_text(text)
    notes = [f"netlist checks on {len(wanted)} register bits and {len(macros)} SRAM enables, binds in {target}"]
    return [str(NETLIST_CHECKS.resolve()), str(Path(target))], notes, problems
