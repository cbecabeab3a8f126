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
the merged GDS of run `signoff-05`.

**Release 1.2: signed off.** Release 1.2 has release 1.1's function and
draws 378.0 mW at the TT workload, against release 1.1's 526.5 mW and
the goal of 420 mW. Each SRAM is now clocked through a clock gate of its
own, opened by its chip enable, because the macro's clock pin draws 2.7 pJ
a cycle whether it is enabled or not, and the workload enables each
estimate-store macro in 1,024 of 13,688 cycles and the LLR buffer's macros
in none (`runs/power-01.rst`, with the other levers and why they were not
taken). Both levels are built again from RTL through the same floorplan, so
the outline, the partitions' places, the channels and the pin file are
release 1.1's. The figures below come from run `signoff-05`
(`runs/signoff-05.rst`), which `make signoff` built from an empty build
folder at commit `ac914a1`, with SIGNOFF PASS at both levels and the
project's own checks (16 passed, 1 failed, the failure being the
partition's placed slack, which is now listed open), and the release runs
passed on the same layouts (run `release-1.2`: antenna 29 and demap 30 checks). Latency and loop stay at 28 and 21
cycles. `signoff/pending` holds one row of the project's own,
the partition's placed slack (-19.0 ps before the clock tree, +24.8 ps at
the end), and no sign-off item.

## Releases

| release | commit | change | rebuild and sign off |
|---|---|---|---|
| 1.2 | this one (figures at `ac914a1`) | SRAM clock gates, new layout of both levels | `make signoff`, then `make views` |
| 1.1 | `e69b9b8` | SEQ_ERRORS and DROPS stop at 0xFFFF, as a functional ECO on release 1.0's routed top | `git checkout e69b9b8`, `make signoff` (builds release 1.0 and the ECO and signs off all three, run `signoff-04`), then `make views VIEWS_TOP_DIR=build/demap_eco1 VIEWS_DIR=build/views-1.1` |
| 1.0 | `f81b64c` | first release | `git checkout f81b64c`, `make signoff` (run `signoff-03`), then `make views` |

The locked bench is now release 1.1's, whose `overflow` run checks the
saturating counters. At `e69b9b8` and `f81b64c` the bench file is release
1.0's (release 1.1's came from a patch there), so a sign-off run at those
commits beside today's locked files fails the lock check only, and
`signoff lock` there names that one file. Their other checks are as their
records give them.

## Targets and results

| target | limit | release 1.2, run `signoff-05` | release 1.1, run `signoff-04` |
|---|---|---|---|
| throughput | at least 2 REs per cycle | 2.00, bench workload on the RTL and on both final netlists | 2.00 |
| sample-in to LLR-out latency | at most 40 cycles | 28 | 28 |
| decision loop | at most 32 cycles | 21 (LOOP_CYCLES) | 21 |
| clk_core setup, SS with 5% OCV | non-negative | +23.0 ps partition, +29.2 ps top | +24.6 ps, +18.5 ps |
| hold, every mode and corner | non-negative | +7.0 ps partition, +12.1 ps top (FF) | +9.7 ps, +12.9 ps |
| flat timing across both levels | non-negative | +29.1 ps setup (SS), +9.3 ps hold (FF) | +16.8 ps, +7.2 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.24% and 0.26%; 1.13% VDD and 1.10% VSS | 0.28% and 0.31%; 1.23% and 1.35% |
| power, TT workload | goals: 420 mW block, 88.6 mW partition | 80.9 mW partition, 378.0 mW block | 115.2 mW, 526.5 mW |
| outline | at most 170,500 um2, about 1.2:1 | 452.3 x 376.9 um (170,480 um2), unchanged | the same |
| channels between partitions | at most 12 um | 10.8 um, unchanged | the same |
| pin file | unchanged | `doc/pins.txt` matches | -- |
| SLVT share, final netlists | at most 32% per level | 13.5% partition, 8.0% top | 13.5%, 8.4% |
| mutants, all and control | 85% and 70% | 27/30, 14/20 partition; 29/30, 20/20 top | 27/30, 16/20; 29/30, 20/20 |
| sign-off | SIGNOFF PASS at every level | PASS: partition 28, top 29 checks; release runs 29 and 30 | PASS, 27 and 29 (ECO 30) |

Slack through an SRAM rests on the SRAM's typical-only timing view with a
10% derate, and its power on its Liberty view and the 4 mW that the limits
add to every SRAM, so those figures are estimates. The fixed 4 mW a macro is
224 mW of the block's figure in every release, and no design change moves
it. The gate-level figures come from a zero-delay simulation of the routed
netlists, which checks function and cycle counts and leaves timing to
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
coverage and mutant checks at both levels. These function checks run beside
the flow, on cores of their own. The flow takes both levels from synthesis
through routing to GDS, and on the way runs sign-off's early checks and the
floorplan check on each placed level, proves the partition's synthesized and
routed netlists and the routed top equal to their RTL, shifts through every
scan chain of both routed levels, measures the SLVT share of each final
netlist against 32%, runs the four-state reset on both final netlists,
checks the pin file, times both levels flat, and fails on negative slack,
router violations or a bump list that `signoff/pending` and the sign-off
configuration do not match. It ends with a line `N passed, N failed`. At commit `6902163` it took 30 min
53 s in a clean clone with an empty home folder (24 passed, 0 failed), with
both release runs of `signoff-05` going on beside it. At `ac914a1`, beside
the sign-off run, it took 23 min and failed only the slack step, which the
open list now covers.

`make signoff` (with `RECORD=1` to record the figures) rebuilds both levels
to GDS, runs the whole sign-off at each, and then on the same layouts scan
shift, equivalence of every level (the top's proof takes the stages of its
synthesis as hints), the four-state reset, the gate-level workload and
back-pressure runs, flat timing, the pin file, the SLVT share and the slack
check. Run `signoff-05` took 1 h 35 min, most of it in the top's sign-off.
`make views` then writes the hand-off views, and
`make block-sdc-check BLOCK_SDC_WRITE=1` rewrites and checks the stand-alone
block SDC. `python3 flow/power_breakdown.py build/signoff/LEVEL
signoff/LEVEL.toml` splits a level's sign-off power by group and by SRAM.
Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout before you start.

The project needs these tools on the machine: the sign-off command
`signoff`, Verilator, Python 3 with NumPy, OpenROAD and KLayout from the
flow's installation, and the team's synthesis, layout, four-state simulation
and equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Closed and open

Closed:

- Release 1.2: power at the TT workload measured by group and by SRAM on
  release 1.1 (`runs/power-01.rst`), the levers ranked, and SRAM clock
  gating taken. Each SRAM wrapper holds a clock gate opened by the chip
  enable and by `scan_en`. The tree builder balances the SRAMs with the
  registers and the gates go back in as `ICGx8DC` in SLVT, the partition's
  port buffers are kept through repair, and the partition's die width is
  held at release 1.1's (`runs/power-02.rst`). Power goals of 420 mW at the
  top and 88.6 mW at the partition sit in the sign-off configurations.
- The release 1.1 change is folded into `rtl/`, `model/` and `tb/`, so the
  bench is the locked one, and the ECO's stage and files left the head.
  Releases 1.0 and 1.1 rebuild from their commits (see Releases).
- The locked bench passes the release 1.2 RTL in both simulators at both
  lane counts. By hand, a clock-gate enable tied low or inverted fails 11 of
  the 13 runs, and one tied high passes, since it only costs power
  (`tb/README.rst`).
- Release 1.1's saturating counters, with the `overflow` run's tail that
  drives both past 0xFFFF (`tb/README.rst`).
- Specification, interface, integration guide (clocks, resets, scan,
  supplies and bumps, views, budgets), physical design guide, bus plan and
  the design review table (R1 to R11, S1 to S7), each finding with its
  covering run.
- Bit-exact reference model and its generated cases at both lane counts.
- RTL at `LANES = 2` and `LANES = 1` (`make LANES=1`). The one-lane build
  passes all 12 bench runs in both simulators and synthesizes (20,568 and
  44,624 cells before the SRAM clock gates, `runs/synth-lanes1-01.rst`).
- A noise commit overtaken by a sequence-error symbol start now drops
  (review case S7, `runs/probe-noise-commit-01.rst`).
- Both levels from synthesis to GDS in one `make signoff` from an empty
  build, with SIGNOFF PASS at both levels (`runs/signoff-05.rst` for release
  1.2, `runs/signoff-03.rst` for release 1.0), and the release runs of both
  levels.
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

- `signoff/pending` lists the partition's placed setup slack, -19.0 ps with
  ideal clocks, which the project's slack check fails. The tree stage
  repairs it to +21.7 ps and sign-off reads +23.0 ps (`runs/power-02.rst`).
- The equivalence checker cannot prove release 1.2's RTL equal to release
  1.1's. Against release 1.1's synthesis it finds exactly the SRAM clock
  pins different (13 at the partition, 4 at the top, with no other point
  left undecided at the top), since it takes the SRAM as a black box whose
  clock differs, and none of its options treats a gated clock ahead of a
  black box as the free one. The locked bench in both simulators, the
  gate-level runs on both final netlists and sign-off's own proof of each
  netlist against its RTL stand for it (`runs/signoff-05.rst`).
- Two power-only survivors in the partition's control mutants: one SRAM's
  gate enable stuck at 1, directly or through its write enable. The control
  score is 14 of 20, at the 70% bar (`tb/README.rst`).
- The SRAM has only a typical timing view and no layout, so slack and power
  through it are estimates, and the chip must add its layout.
- The one-lane build has no layout or sign-off.
- The top's write-queue count mutant and the partition's other survivors
  cannot change any pin (reasons in `tb/README.rst`).
- `noise_commit` runs in the project's bench and CI only, since the sign-off
  bench takes twelve runs at most.
- A fault deep in the LLR datapath gave the top's equivalence proof no answer
  rather than a counterexample; the check counts that as a failure.
- The gate-level runs carry no delays. The drop estimate of a placed top
  (`make demap-drop`) read about 13% below sign-off's routed figure.
- The global route calls, the stitch stages' tie removal and the loaders of
  `abstract.tcl` and `cts.tcl` still repeat passages of the other level, and
  both clock tree stages now hold their own port-buffer passage.
- CI took 30 min 53 s with both release runs beside it, over the aim of
  about 25 minutes.
- Register clock gating, data gating, tree and Vt changes were judged on the
  breakdown but not built (`runs/power-01.rst`).
