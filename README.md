# Adrift-DEMAP

Adrift-DEMAP is the uplink demapper of a high-speed-rail FR2 radio unit. It
takes frequency-domain samples of four receive chains, tracks each chain's
channel on every subcarrier with a decision-directed Kalman-style update,
combines the chains, slices QPSK to 256-QAM and sends eight max-log LLRs per
resource element to the fronthaul framer. It is built in the ASAP7 kit at
1.05 GHz as one top level (`demap`) that places four copies of a hardened
antenna partition (`antenna`, 13 SRAMs each) around a central column with the
top's own logic and its 4 SRAMs.

![Merged block: the partitions' and the column's SRAMs (hatched), the placement, and the M7 to M9 grid dimmed](doc/demap_layout.png)

The picture is drawn by `flow/block_picture.py` (`make demap-picture`) from
the merged GDS of run `signoff-03`.

**Release 1.1: signed off.** Release 1.1 makes SEQ_ERRORS and DROPS stop at
0xFFFF instead of wrapping (*Adrift-DEMAP interface*, Registers). It is a
functional ECO on release 1.0's routed top, so the partition, the floorplan,
the pins, the clock tree and every start cell's place are release 1.0's. The
change is the patch `eco/release-1.1.patch` (two RTL lines, the reference
model's read of SEQ_ERRORS and a tail of the bench's `overflow` run), which
`make` applies to a copy of the sources in `build/demap_eco1/src`. The ECO
stage (`make eco-finish`, `flow/eco.tcl` with the cone edits of
`flow/eco_patch.py`) adds 82 cells of new logic and 5 repair buffers, sweeps
76 cells of the old counter logic and reroutes 265 nets
(`runs/demap-eco1-01.rst`). Its sign-off configuration
`signoff/demap_eco1.toml` includes the same locked limits and holds the
layout to release 1.0's by a `[frozen]` table. The figures below come from
run `signoff-04` (`runs/signoff-04.rst`), which `make signoff` built from an
empty build folder at commit `56deb88`: both levels of release 1.0 and the
ECO, each with SIGNOFF PASS, and the project's own checks on all three (26
passed, 0 failed).

**Release 1.0** stays buildable: `make` rebuilds its databases byte for byte
from the same scripts and RTL, and `make signoff` signs it off again in the
same run. Its own record is `runs/signoff-03.rst` with the release runs
`release-1.0` and `release-1.0b`. `signoff/pending` lists no open item.

## Targets and results

Release 1.1's top is the ECO (`demap-eco1`). The partition is release 1.0's
in both releases.

| target | limit | release 1.1, run `signoff-04` | release 1.0, run `signoff-03` |
|---|---|---|---|
| throughput | at least 2 REs per cycle | 2.00, bench workload on the patched RTL and on the ECO's netlist | 2.00 |
| sample-in to LLR-out latency | at most 40 cycles | 28 | 28 |
| decision loop | at most 32 cycles | 21 (LOOP_CYCLES) | 21 |
| clk_core setup, SS with 5% OCV | non-negative | +24.6 ps partition, +18.5 ps top | +24.6 ps, +18.4 ps |
| hold, every mode and corner | non-negative | +9.7 ps partition, +12.9 ps top (FF) | +9.7 ps, +12.9 ps |
| flat timing across both levels | non-negative | +16.8 ps setup (SS), +7.2 ps hold (FF) | +16.8 ps, +6.8 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.28% and 0.31%; 1.23% VDD and 1.35% VSS | the same |
| power, TT workload | (reported) | 115.2 mW partition, 526.5 mW block | the same |
| outline | at most 170,500 um2, about 1.2:1 | 452.3 x 376.9 um (170,480 um2) | the same |
| channels between partitions | at most 12 um | 10.8 um | the same |
| SLVT share, final netlists | at most 32% per level | 13.5% partition, 8.4% top | 13.5%, 8.4% |
| mutants, all and control | 85% and 70% | 27/30, 16/20 partition; 29/30, 20/20 top | 27/30, 16/20; 29/30, 20/20 |
| ECO size | goals of the ECO's configuration | 87 cells added (at most 112), 76 removed (112), 265 nets rerouted (320), 0 start cells moved or resized | -- |
| sign-off | SIGNOFF PASS at every level | PASS: partition 27, top 29, ECO 30 checks | PASS, 26 and 28 |

Slack through an SRAM rests on the SRAM's typical-only timing view with a
10% derate, and its power on the specification's 4 mW, so those figures are
estimates. The gate-level figures come from a zero-delay simulation of the
routed netlists, which checks function and cycle counts and leaves timing to
static analysis.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demap_pkg.sv` holds the sizes, the lane count, bus layouts and fixed distances between the levels |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` and `rtl/demap_tables_pkg.sv` |
| `tb/` | self-checking top-level testbench (`tb/README.rst` lists the runs) |
| `tests/` | generated cases, the bench script, CI and sign-off steps, scan shift, four-state reset, gate-level bench, equivalence, block SDC and slack checks |
| `constraints/` | SDC by level, each serving both modes (func, shift), and the generated stand-alone block SDC of each mode and corner |
| `flow/` | layout stages as OpenROAD Tcl, with Python for the floorplan, pins, pin file and picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration per level, the locked limits and the open list (`signoff/pending`) |
| `doc/` | specification, interface, integration guide, physical design guide, bus plan, design review and the generated pin file |
| `runs/` | the runs table, the sign-off record and a short record of each run that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It checks that the model regenerates its cases byte for byte at both lane
counts, runs the 13 bench runs in both simulators and the one-lane bench, a
four-state reset run, and the sign-off command's lock, design, bench,
coverage and mutant checks at both levels and on the ECO, with the release
1.1 bench on the patched sources. These function checks run beside the flow,
on cores of their own. The flow takes both levels from synthesis through
routing to GDS and then the ECO, and on the way runs sign-off's early checks
and the floorplan check on each placed level, proves the partition's
synthesized and routed netlists, the routed top and the ECO's netlist equal
to their RTL, shifts through every scan chain of both routed levels, measures
the SLVT share of each final netlist against 32%, runs the four-state reset
on both final netlists, checks the pin file of both tops, times both levels
flat, and fails on negative slack, router violations or a bump list that
`signoff/pending` and the sign-off configuration do not match. It ends with
a line `N passed, N failed`. At commit `eff7096` it took 26 min 16 s in a
clean clone with an empty home folder (31 passed, 0 failed), while a
sign-off run of the ECO went on beside it.

`make signoff` (with `RECORD=1` to record the figures) rebuilds both levels
to GDS and the ECO, runs the whole sign-off at each of the three, and then on
the same layouts scan shift, equivalence of every level (the top's proof
takes the stages of its synthesis as hints), the four-state reset, the
gate-level workload and back-pressure runs, flat timing, the pin file, the
SLVT share and the slack check. Run `signoff-04` took 2 h 25 min, two thirds of it in the
two tops' sign-off, and most of the machine's memory. `make views` then writes release 1.0's hand-off
views, and `make views VIEWS_TOP_DIR=build/demap_eco1 VIEWS_DIR=build/views-1.1`
those of release 1.1. `make block-sdc-check BLOCK_SDC_WRITE=1` rewrites and
checks the stand-alone block SDC. Stages rerun when the content of their
inputs changes. Make `build/` a link to a folder outside the checkout before
you start.

The project needs these tools on the machine: the sign-off command
`signoff`, Verilator, Python 3 with NumPy, OpenROAD and KLayout from the
flow's installation, and the team's synthesis, layout, four-state simulation
and equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Closed and open

Closed:

- Release 1.1 as a functional ECO on release 1.0's routed top: the patch in
  `eco/`, synthesis of the patched sources with release 1.0's settings, the
  cone edits found by simulating both syntheses, the ECO stage with repair
  that leaves every start cell as it was, and its sign-off with a `[frozen]`
  table (ports, pins, pin order, outline, clock tree, placement, M8 and M9)
  and goals on its size (`runs/demap-eco1-01.rst`, `runs/signoff-04.rst`).
- The release 1.1 bench: the `overflow` run gains a tail that drives both
  counters past 0xFFFF, reads them before and after the top and checks that a
  core reset clears them. It fails on release 1.0's counters, and every
  hand-made mutant of the new logic is caught (`tb/README.rst`).
- SLVT share measured on every final netlist in `make signoff` and CI; the
  top's equivalence proof in CI; the function checks beside the flow in CI.
- Specification, interface, integration guide (clocks, resets, scan,
  supplies and bumps, views, budgets), physical design guide, bus plan and
  the design review table (R1 to R11, S1 to S7), each finding with its
  covering run.
- Bit-exact reference model and its generated cases at both lane counts.
- RTL at `LANES = 2` and `LANES = 1` (`make LANES=1`). The one-lane build
  passes all 12 bench runs in both simulators and synthesizes (20,568 and
  44,624 cells, `runs/synth-lanes1-01.rst`), and the two-lane netlists are
  byte-identical to those of the RTL freeze and proved equivalent to it.
- A noise commit overtaken by a sequence-error symbol start now drops
  (review case S7, `runs/probe-noise-commit-01.rst`).
- Both levels from synthesis to GDS in one `make signoff` from an empty
  build, with SIGNOFF PASS at both levels (`runs/signoff-03.rst`), and the
  release runs of both levels (`release-1.0`, same record).
- Static drop at the top: the partition's supply pins are pieces under the
  top's M7 pairs, and M8 and M9 carry a strap of each net every 10 um
  (`runs/demap-grid-01.rst`).
- A port buffer on every input, setup met at placement
  (`runs/demap-place-04.rst`), and hold repair at the top with a 20 ps
  margin and a 20 ps setup guard.
- The project's own checks on the signed-off layouts: scan shift through
  every chain, equivalence of both routed netlists with the RTL, the
  four-state reset on the RTL and on both final netlists, the gate-level
  workload and back-pressure runs, flat timing, the pin file, and the stand-
  alone block SDC check.
- Hand-off views (`make views`), the generated pin file `doc/pins.txt`, and
  the block SDC of each mode and corner in `constraints/`.
- The flow scripts share their repeated passages in `flow/common.tcl`, with
  every DEF unchanged (`runs/flow-merge-01.rst`).

Open and known weaknesses:

- `signoff/pending` is empty.
- The SRAM has only a typical timing view and no layout, so slack and power
  through it are estimates, and the chip must add its layout.
- The one-lane build has no layout or sign-off.
- The top's write-queue count mutant and the partition's seven survivors
  (three of the 30 drawn, four of the 20 control) cannot change any pin
  (reasons in `tb/README.rst`). The partition's lane-1 gain multiplexer
  survivor of `signoff-03` is now caught by a longer `config_change` case,
  which puts the partition at 27 of 30 against 85% (run `mutants-02`).
- `noise_commit` runs in the project's bench and CI only, since the sign-off
  bench takes twelve runs at most.
- The sign-off draw of mutants does not land on the two new conditions of
  release 1.1. The hand-made mutants of `tb/README.rst` stand for them.
- The router rewired 7 nets beside the ECO's wires that have no changed pin
  (`runs/demap-eco1-01.rst`). Timing of every net was checked again in the
  ECO's sign-off.
- A fault deep in the LLR datapath gave the top's equivalence proof no answer
  rather than a counterexample; the check counts that as a failure.
- The gate-level runs carry no delays. The drop estimate of a placed top
  (`make demap-drop`) read about 13% below sign-off's routed figure.
- CI took 26 min 16 s with a sign-off run beside it, a little over the aim
  of about 25 minutes, mostly in the top's scan shift (6 min) and the three
  mutant runs (7 min each, beside the flow).
- The global route calls, the stitch stages' tie removal and the loaders of
  `abstract.tcl` and `cts.tcl` still repeat passages of the other level.
