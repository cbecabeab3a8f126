# Adrift-DEMAP

Adrift-DEMAP is the uplink demapper of a high-speed-rail FR2 radio unit. It
takes frequency-domain samples of four receive chains, tracks each chain's
channel on every subcarrier with a decision-directed Kalman-style update,
combines the chains, slices QPSK to 256-QAM and sends eight max-log LLRs per
resource element to the fronthaul framer. It is built in the ASAP7 kit at
1.05 GHz as one top level (`demap`) that places four copies of a hardened
antenna partition (`antenna`, 13 SRAMs each) around a central column with the
top's own logic and its 4 SRAMs. The one-lane derivative `demap_1l` is the
same RTL at one lane (one RE per cycle, two carriers), with seven SRAMs per
partition and an outline of its own.

![Merged two-lane block: the partitions' and the column's SRAMs (hatched), the placement, and the M7 to M9 grid dimmed](doc/demap_layout.png)

![Merged one-lane derivative, drawn the same way](doc/demap_1l_layout.png)

The pictures are drawn by `flow/block_picture.py` (`make demap-picture`)
from the merged GDS of run `signoff-06`.

**Release 1.3: signed off.** Release 1.3 adds the derivative `demap_1l`
beside the two-lane block and ships both. The two-lane block has release
1.2's function and netlists (byte for byte), and its partition is placed
again with setup repair on legal places, so the partition's placed slack
is met (+14.7 ps with ideal clocks in run `antenna-place-05`, was -19.0 ps). The figures below come
from run `signoff-06` (`runs/signoff-06.rst`), which `make signoff RECORD=1
RELEASE=1` built from an empty build folder at commit `78827ba`: SIGNOFF PASS at all
four levels (`antenna` 28 checks, `demap` 29, `antenna_1l` 27, `demap_1l`
29), a release run of each on the same layouts passed (29, 30, 28 and 30
checks), and the project's own checks passed (46 passed, 0 failed).
Latency and loop are 28 and 21 cycles at both lane counts. The two-lane
block draws 377.0 mW at the TT workload and the derivative 216.9 mW on
116,903 um2. `signoff/pending` holds no row.

## Releases

| release | commit | change | rebuild and sign off |
|---|---|---|---|
| 1.3 | this one (figures at `78827ba`) | one-lane derivative `demap_1l`; the two-lane partition placed again | `make signoff RECORD=1 RELEASE=1`, then `make views` and `make BUILD=build/lanes1 LANES=1 views` |
| 1.2 | `7eea7c3` (figures at `ac914a1`) | SRAM clock gates, new layout of both levels | `git checkout 7eea7c3`, `make signoff` (run `signoff-05`), then `make views` |
| 1.1 | `e69b9b8` | SEQ_ERRORS and DROPS stop at 0xFFFF, as a functional ECO on release 1.0's routed top | `git checkout e69b9b8`, `make signoff` (builds release 1.0 and the ECO and signs off all three, run `signoff-04`), then `make views VIEWS_TOP_DIR=build/demap_eco1 VIEWS_DIR=build/views-1.1` |
| 1.0 | `f81b64c` | first release | `git checkout f81b64c`, `make signoff` (run `signoff-03`), then `make views` |

At `7eea7c3`, `e69b9b8` and `f81b64c` the sign-off configurations of the
derivative do not exist, and at the last two the bench file is release
1.0's, so a sign-off run there beside today's locked files fails the lock
check only (`signoff lock` names the missing or differing files). Their
other checks are as their records give them.

## Targets and results

| target | limit | release 1.3 two-lane, run `signoff-06` | derivative `demap_1l`, run `signoff-06` | release 1.2, run `signoff-05` |
|---|---|---|---|---|
| throughput | at least 2 REs per cycle (derivative: 1) | 2.00, bench workload on the RTL and on both final netlists | 1.00, the same | 2.00 |
| sample-in to LLR-out latency | at most 40 cycles | 28 | 28 | 28 |
| decision loop | at most 32 cycles | 21 (LOOP_CYCLES) | 21 | 21 |
| clk_core setup, SS with 5% OCV | non-negative | +16.4 ps partition, +32.5 ps top | +19.2 ps, +34.9 ps | +23.0 ps, +29.2 ps |
| hold, every mode and corner | non-negative | +8.0 ps partition, +10.4 ps top | +6.7 ps, +13.6 ps | +7.0 ps, +12.1 ps |
| placed setup, ideal clocks | non-negative (own check) | met at both levels | met at both levels | -19.0 ps partition, listed open |
| flat timing across both levels | non-negative | +24.7 ps setup (SS), +8.0 ps hold (FF) | +25.6 ps, +8.6 ps | +29.1 ps, +9.3 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.27% and 0.27%; 1.09% VDD and 1.07% VSS | 0.32% and 0.29%; 1.21% and 1.02% | 0.24% and 0.26%; 1.13% and 1.10% |
| power, TT workload | goals: 420 mW block, 88.6 mW partition (two-lane) | 80.7 mW partition, 377.0 mW block | 43.8 mW partition, 216.9 mW block | 80.9 mW, 378.0 mW |
| outline | two-lane at most 170,500 um2, derivative 120,000 um2; about 1.2:1 | 452.3 x 376.9 um (170,482 um2), unchanged | 374.5 x 312.1 um (116,903 um2), 1.200:1 | 452.3 x 376.9 um |
| channels between partitions | at most 12 um | 10.8 um | 10.8 um (south strip 67.0 um for the ratio) | 10.8 um |
| pin file | the two-lane port list and order | `doc/pins.txt` matches, unchanged | `doc/pins_1l.txt` matches | `doc/pins.txt` |
| SLVT share, final netlists | at most 32% per level | 12.3% partition, 7.8% top | 8.2% partition, 5.4% top | 13.5%, 8.0% |
| mutants, all and control | 85% and 70% | 27/30, 14/20 partition; 29/30, 20/20 top | 27/30, 15/20; 27/30, 19/20 | 27/30, 14/20; 29/30, 20/20 |
| sign-off | SIGNOFF PASS at every level | PASS: partition 28, top 29 checks; release runs 29 and 30 | PASS: 27 and 29; release runs 28 and 30 | PASS, 28 and 29; release 29 and 30 |

Slack through an SRAM rests on the SRAM's typical-only timing view with a
10% derate, and its power on its Liberty view and the 4 mW that the limits
add to every SRAM, so those figures are estimates. The fixed 4 mW a macro is
224 mW of the two-lane block's figure and 128 mW of the derivative's, and no
design change moves it. The gate-level figures come from a zero-delay
simulation of the routed netlists, which checks function and cycle counts
and leaves timing to static analysis.

The derivative draws 216.9 mW at the TT workload: 43.8 mW in each partition
(2.1 mW clock network, 7.2 mW registers, 4.2 mW logic, 2.2 mW SRAM Liberty
power and the fixed 28 mW of its seven SRAMs) and 41.9 mW in the top's own
logic and SRAMs, of which the fixed SRAM adder is 16 mW. Each store SRAM is
clocked in exactly the cycles in which it is enabled (`runs/signoff-06.rst`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demap_pkg.sv` holds the sizes, the lane count, bus layouts and fixed distances between the levels |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` and `rtl/demap_tables_pkg.sv` |
| `tb/` | self-checking top-level testbench (`tb/README.rst` lists the runs) |
| `tests/` | generated cases, the bench script, CI and sign-off steps, scan shift, four-state reset, gate-level bench, equivalence and gating proofs, SRAM clocking and read timing, block SDC and slack checks |
| `constraints/` | SDC by level, each serving both modes (func, shift), and the generated stand-alone block SDC of each lane count, mode and corner |
| `flow/` | layout stages as OpenROAD Tcl, with Python for the floorplan, pins, pin file and picture; `flow.mk` holds the settings of each lane count |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration per level (`antenna`, `demap`, `antenna_1l`, `demap_1l`), the locked limits and the open list (`signoff/pending`) |
| `doc/` | specification, interface, integration guide, physical design guide, bus plan, design review and the generated pin files |
| `runs/` | the runs table, the sign-off record and a short record of each run that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It checks that the model regenerates its cases byte for byte at both lane
counts, runs the bench in both simulators at both lane counts, a four-state
reset run at each, the bench with the SRAM read timing assertions added
(`make read-timing`) at each, and the sign-off command's lock, design,
bench, coverage and mutant checks at all four levels. These function checks
run beside two flows, on cores of their own. The two-lane flow (cores 0 to
3, `build/`) and the one-lane flow (cores 4 to 7, `build/lanes1`) each take
their levels from synthesis through detailed routing to GDS, and on the way
run sign-off's early checks and the floorplan check on each placed level,
prove the synthesized and routed netlists equal to their RTL, shift through
every scan chain, measure the SLVT share of each final netlist against 32%,
run the four-state reset on both final netlists, check the pin file, time
both levels flat, and fail on negative slack, router violations or a bump
list that `signoff/pending` and the sign-off configuration do not match. It
ends with a line `N passed, N failed`. At commit `45e1fcc` it took 21 min 3 s in a clean
clone with an empty home
folder (47 passed, 0 failed), with the two-lane top's release run of
`signoff-06` going on beside it.

`make signoff RECORD=1 RELEASE=1` rebuilds both lane counts' levels to GDS
side by side, runs the whole sign-off at each level with the figures
recorded, then a release run of each level on the same layouts, and the
project's own checks on those layouts: scan shift, equivalence of every
level, the SRAM gating proofs against release 1.1 (`make
equivalence-gating`), the SRAM clocking check on the workload activity
(`tests/sram_clocking.py`), the read timing runs, the four-state reset, the
gate-level workload and back-pressure runs, flat timing, the pin file, the
SLVT share and the slack check. Run `signoff-06` took 2 h 25 min, most of it
in the two tops' sign-off and release runs, which went side by side.
`make views` and `make BUILD=build/lanes1 LANES=1 views` then write the
hand-off views of each, and `make block-sdc-check BLOCK_SDC_WRITE=1` (with
the same `BUILD` and `LANES` for the derivative) rewrites and checks the
stand-alone block SDC. `python3 flow/power_breakdown.py build/signoff/LEVEL
signoff/LEVEL.toml` splits a level's sign-off power by group and by SRAM.
Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout before you start.

The project needs these tools on the machine: the sign-off command
`signoff`, Verilator, Python 3 with NumPy, `patch`, OpenROAD and KLayout
from the flow's installation, and the team's synthesis, layout, four-state
simulation and equivalence tools named in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Closed and open

Closed:

- Release 1.3: the one-lane derivative `demap_1l` as a block of its own,
  with the levels `antenna_1l` and `demap_1l` in sign-off, their locked
  limits, configurations and designs (`designs/antenna_1l.json`,
  `designs/demap_1l.json`, with the define `DEMAP_LANES=1`). The estimate
  store takes 7 SRAMs at one lane and 13 at two, and the two-lane netlists of
  both levels are byte for byte release 1.2's (`runs/synth-lanes1-02.rst`).
- The derivative's floorplan (`runs/demap-1l-floorplan-01.rst`): partitions
  with their seven SRAMs in one row north of the logic (151.2 x 116.6 um at
  61.3%), a top of 374.5 x 312.1 um at 1.200:1 whose south strip takes the
  height that the ratio needs, a column of 69.7 um at 55% with its SRAMs in
  two columns of two, its own pin list and pin file `doc/pins_1l.txt` with the
  two-lane port list and order, and a grid with 152 bumps. The one-lane
  partition's tree is built from SLVT buffers.
- The review cases D1 to D4 of the derivative's plan, each with its covering
  run, in the design review (`doc/design_review.rst`), and the integration
  guide's section on the derivative (two carriers at the FFT block, unread
  sample bits, `llr_data[127:64]` low).
- The partition's placed slack: placement legalizes before setup repair, and
  the placed WNS is +14.7 ps with ideal clocks at two lanes (was -19.0 ps)
  and met at one lane (`runs/antenna-place-05.rst`). The open-list row is
  gone and the slack check is unchanged.
- The SRAM clock gating proved in two parts (`runs/equivalence-gating-01.rst`):
  the RTL with every gate replaced by a plain clock equals release 1.1's RTL
  at both levels and lane counts (`make equivalence-gating`), an assertion in
  the SRAM wrapper checks in every bench run that each gate passes every edge
  with chip enable or test enable, and `make read-timing` runs every bench
  run with assertions that each SRAM's read data is taken only after an
  enabled edge.
- The SRAM clocking check (`tests/sram_clocking.py`, `runs/sram-clocking-01.rst`):
  each SRAM is clocked in exactly the workload cycles in which it is enabled,
  on the final netlist's activity at every level; it fails on a gate held open.
- A held-part write that sign-off's mutant check read wrongly at one lane is
  written part by part there; the one-lane `pilot_some` case catches the LLR
  unit's negative saturation at one lane; the other new one-lane survivors are
  listed with their reasons (`tb/README.rst`).
- `make signoff` builds both lane counts side by side and adds the release
  runs (`RELEASE=1`); CI builds both flows through detailed routing on cores
  of their own.
- Earlier releases' items stand: the specification, interface, integration
  and physical design guides, bus plan and review table; the bit-exact model;
  the static drop design of the top grid; port buffers and hold repair at
  the top; the hand-off views and block SDC of each lane count.

Open and known weaknesses:

- The proof that an SRAM's read data after a cycle without enable never
  matters stays undecided: the equivalence checker finds no answer within
  its budget at either level (`runs/equivalence-gating-01.rst`). The read
  timing assertions that stand for it look one edge back, so they live in a
  patch that `make read-timing` applies to a copy of the RTL, not in `rtl/`:
  sign-off's gate-level runs start the RTL parts from random register values,
  where such an assertion fires before the reset has come through. No bench
  run raises `scan_en`, so the shift half of the gate assertion is never
  exercised in simulation.
- At one lane the gating proof compares against release 1.1 with the
  one-lane store applied, since no release 1.1 has seven SRAMs; what the
  gates do at one lane rests on the assertions and the one-lane bench.
- The derivative's top global route check on the signed-off placement ends
  with two gcell edges at 105% of the detailed router's share (one on M2,
  one on M3, at the column's corner by `u_ant0`), with free tracks left; the
  first placement of the same floorplan had none, and detailed routing ends
  with 0 violations (`runs/demap-1l-floorplan-01.rst`).
- The derivative's 1.2:1 outline leaves a south strip of 67 um under the
  one-row partitions, which the top's logic fills only in part.
- The two-lane partition's sign-off setup slack is +16.4 ps, against +23.0 ps
  in release 1.2, after the new placement; hold is +8.0 ps.
- The partition's control mutant score stays at 14 of 20 at two lanes,
  exactly at the 70% bar, with the survivors listed in `tb/README.rst`; two of
  them are power-only and are now caught by the SRAM clocking check.
- The SRAM has only a typical timing view and no layout, so slack and power
  through it are estimates, and the chip must add its layout.
- `noise_commit` runs in the project's bench and CI only, since the sign-off
  bench takes twelve runs at most.
- The gate-level runs carry no delays. The drop estimate of a placed top
  (`make demap-drop`) read about 13% below sign-off's routed figure.
- Some flow passages are still duplicated between the levels (global route
  calls, the stitch stages' tie removal, the loaders of `abstract.tcl` and
  `cts.tcl`, and both clock tree stages' port-buffer passages).
- Register clock gating, data gating, tree and Vt changes were judged on the
  power breakdown of release 1.1 but not built (`runs/power-01.rst`).
