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

**Release 1.0: both levels signed off.** Both levels, the partition
`antenna` and the top `demap`, give SIGNOFF PASS. The figures below come
from run `signoff-03` (`runs/signoff-03.rst`), which `make signoff` built
from an empty build folder at commit `956eeb0`. The release runs
(`signoff run --release`, which also compares the locked limits) passed at
both levels on the same layouts at commit `3cb8ea3`: 28 checks for the
partition and 30 for the top, levels and record among them (run
`release-1.0`, in the same record), and again at commit `3129713` with the
longer `config_change` case (run `release-1.0b`). `signoff/pending` lists no
open item.

## Targets and results

| target | limit | measured (run `signoff-03`) |
|---|---|---|
| throughput | at least 2 REs per cycle | 2.00, bench workload on the RTL and on both final netlists |
| sample-in to LLR-out latency | at most 40 cycles | 28, same runs |
| decision loop | at most 32 cycles | 21 (LOOP_CYCLES), same runs |
| clk_core setup, SS with 5% OCV | non-negative | +24.6 ps partition, +18.4 ps top |
| hold, every mode and corner | non-negative | +9.7 ps partition, +12.9 ps top (FF) |
| flat timing across both levels | non-negative | +16.8 ps setup (SS), +6.8 ps hold (FF); `smp` bus +12.4 ps hold |
| static IR drop | 0.5% partition, 2.5% top | 0.28% and 0.31%; 1.23% VDD and 1.35% VSS |
| power, TT workload | (reported) | 115.2 mW partition, 526.5 mW block |
| outline | at most 170,500 um2, about 1.2:1 | 452.3 x 376.9 um (170,480 um2) |
| channels between partitions | at most 12 um | 10.8 um |
| partition utilization | 62% at start | 61.7% |
| SLVT share | at most 32% per level | 13.5% partition, 10.0% top at synthesis |
| mutants, all and control | 85% and 70% | 27/30, 16/20 partition (run `mutants-02`); 29/30, 20/20 top |
| sign-off | SIGNOFF PASS at both levels | PASS, 26 and 28 checks |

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
four-state reset run, the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, takes both levels from synthesis through
routing to GDS, runs sign-off's early checks and the floorplan check on each
placed level, proves the partition's synthesized and routed netlists equal to
the RTL, shifts through every scan chain of both routed levels, runs the
four-state reset on both final netlists, checks the pin file, times both
levels flat, and fails on negative slack, router violations or a bump list
that `signoff/pending` and the sign-off configuration do not match. It ends
with a line `N passed, N failed` and takes about 27 to 32 minutes.

`make signoff` (with `RECORD=1` to record the figures) rebuilds both levels
to GDS, runs the whole sign-off at each level, and then on the same layouts
scan shift, equivalence of both levels (the top's proof takes a few minutes
and is left out of CI), the four-state reset, the gate-level workload and
back-pressure runs, flat timing, the pin file and the slack check. It takes
about an hour and a half and most of the machine's memory. `make views` then
writes the hand-off views, and `make block-sdc-check BLOCK_SDC_WRITE=1`
rewrites and checks the stand-alone block SDC. Stages rerun when the content
of their inputs changes. Make `build/` a link to a folder outside the
checkout before you start.

The project needs these tools on the machine: the sign-off command
`signoff`, Verilator, Python 3 with NumPy, OpenROAD and KLayout from the
flow's installation, and the team's synthesis, layout, four-state simulation
and equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Closed and open

Closed:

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
  which puts the partition at 27 of 30 against 85% (run `mutants-02`). The
  release runs at `3129713` ran it; `make signoff` has not been run again.
- `noise_commit` runs in the project's bench and CI only, since the sign-off
  bench takes twelve runs at most.
- The top's equivalence proof needs the stages of its synthesis as hints
  and is left out of CI. A fault deep in the LLR datapath gave no answer
  rather than a counterexample; the check counts that as a failure.
- The gate-level runs carry no delays. The drop estimate of a placed top
  (`make demap-drop`) read about 13% below sign-off's routed figure.
- CI in a clean clone with an empty home folder: 21 passed, 0 failed, in
  29 min 53 s at commit `3129713` while both release runs ran beside it
  (27 min 17 s alone at `8f505d7`), against a target of 30 minutes, so
  there is little room left.
- The global route calls, the stitch stages' tie removal and the loaders of
  `abstract.tcl` and `cts.tcl` still repeat passages of the other level.
