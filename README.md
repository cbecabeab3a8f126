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
partition and an outline of its own. The 1.2 GHz grade `demap_1g2` is the
two-lane block at a clk_core period of 0.833 ns (2.4 G RE/s) in the same
outline and pins, so it replaces the block in place. It adds a sample station
in the top, two stages to each partition's update and an LLR station whose
ready reaches only its control registers, all chosen by the define
`DEMAP_1G2`, so the 1.05 GHz netlists stay as they were.

![Merged two-lane block of release 1.5: the partitions' and the column's SRAMs (hatched), the placement with its decap, the spare clusters marked, the cluster whose spares release 1.5 uses marked larger, and the M7 to M9 grid dimmed](doc/demap_layout.png)

![Merged one-lane derivative of release 1.4, drawn the same way](doc/demap_1l_layout.png)

![Merged 1.2 GHz grade of release 1.6, drawn the same way: wider partitions and a narrower column in the same outline](doc/demap_1g2_layout.png)

The pictures are drawn by `flow/block_picture.py` (`make demap-picture`,
with `PICTURE_TOP_DIR=build/demap_r15 PICTURE_USED=build/demap_r15/used_spares.txt`
for release 1.5, and `GRADE=1g2` for the grade) from the merged GDS and the
DEFs of run `release15-01` (two lanes), run `signoff-07` (one lane) and run
`signoff-09` (the grade).

**Release 1.6: the 1.2 GHz grade, signed off at `antenna_1g2` and
`demap_1g2` in run `signoff-09` (commit `5c97392`).** `make signoff
RECORD=1 RELEASE=1 PRODUCTS=grade1g2` built the grade from an empty build in
a fresh clone and gave SIGNOFF PASS at both levels with the figures recorded
(28 and 29 checks) and a passing release run of each on the same layouts,
and every own step of the grade passed in that run
(31 passed, 0 failed, 1 h 34 min). The grade closes at 0.833 ns in the
flow with no ECO. Sign-off gives the partition +13.2 ps of setup and the top
+28.1 ps, and flat timing across both levels +22.8 ps of setup and +4.6 ps
of hold. It has release 1.4's function
(no counter clear), a decision loop of 23 cycles and a latency of 28. The
whole `make signoff` of all three products was not run, since its two-lane
tops' sign-off runs go one after another and it would take about six hours;
the 1.05 GHz products' last whole run is `signoff-08`, and CI shows their
synthesized and routed netlists byte for byte equal to that run's.

**Release 1.5: made in metal and signed off at both tops, in one whole
`make signoff` run (`signoff-08`, commit `8d5c39a`).** Release 1.5 clears SEQ_ERRORS and
DROPS with their STATUS flags (a write of 1 to STATUS[5] or STATUS[4]), as a
metal-only change on release 1.4's routed tops of both lane counts. The
partitions are release 1.4's. The change rewires 5 spare gates in the
two-lane top and 9 in the one-lane top, adds no cell and moves none, and
routes on M2 to M4. Run `release15-01` (`runs/release15-01.rst`) ran
`tests/release15.sh` at commit `15a738a` on both lane counts, on release
1.4's layouts as the flow rebuilds them byte for byte from run `signoff-07`:
SIGNOFF PASS at `demap-r15` (30 checks) and `demap_1l-r15` (30), with the
frozen check (0 cells added, removed, resized or moved; 14 and 24 nets
rerouted) and the figures recorded, and a release run of each on the same
layouts passed (31 checks each). The changed netlists are proved equal to
the patched RTL, and every own step passed but the block SDC check, which
compared the changed tops with release 1.4's hand-off SDC. Release 1.5 now
has hand-off SDC of its own (commit `1e1a274`), and run `release15-02` ran
the script again at commit `3b6429b` without the release runs: every step
passed at both lane counts (17 each), SIGNOFF PASS included. Run
`signoff-08` (`runs/signoff-08.rst`) then ran `make signoff RECORD=1
RELEASE=1` in a fresh clone of commit `8d5c39a` from an empty build: SIGNOFF
PASS with the figures recorded and a passing release run at all six levels
(`antenna`, `demap`, `antenna_1l`, `demap_1l`, `demap-r15`,
`demap_1l-r15`), and every own step of both releases passed in that run
(98 passed, 0 failed, 3 h 47 min). Its layouts and figures equal those of runs
`signoff-07` and `release15-01`.
Release 1.4 (runs `signoff-07` at commit `59590b9` and `signoff-08`) stays
signed off at all four levels and is what `make signoff` builds first. The two-lane block
draws 377.7 mW at the TT workload and the derivative 217.9 mW, as in release
1.4. `signoff/pending` holds no row.

## Releases

| release | commit | change | rebuild and sign off |
|---|---|---|---|
| 1.6 | this one (figures at `5c97392`, run `signoff-09`) | the 1.2 GHz grade `antenna_1g2`, `demap_1g2` at clk_core 0.833 ns, in the two-lane outline and pins, with release 1.4's function | `make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2` (run `signoff-09`, 1 h 34 min), then `make GRADE=1g2 views` |
| 1.5 | this one (figures at `8d5c39a`, run `signoff-08`; the change's own figures at `15a738a`, run `release15-01`) | SEQ_ERRORS and DROPS cleared with their STATUS flags, in metal on release 1.4's routed tops | `make signoff RECORD=1 RELEASE=1` builds release 1.4 and then 1.5 (run `signoff-08`, 3 h 47 min); on a built release 1.4, `tests/release15.sh 2 build 10-12 0-5 -` and `tests/release15.sh 1 build/lanes1 13-14 6-9 -` (with `SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`) make the change, sign it off and write its views into `BUILD/views_r15` |
| 1.4 | this one (figures at `59590b9`) | spare cells and decap in every level's base layers | `make signoff RECORD=1 RELEASE=1`, then `make views` and `make BUILD=build/lanes1 LANES=1 views` |
| 1.3 | `3551b6e` (figures at `78827ba`) | one-lane derivative `demap_1l`; the two-lane partition placed again | `git checkout 3551b6e`, `make signoff RECORD=1 RELEASE=1` (run `signoff-06`), then the two `make views` |
| 1.2 | `7eea7c3` (figures at `ac914a1`) | SRAM clock gates, new layout of both levels | `git checkout 7eea7c3`, `make signoff` (run `signoff-05`), then `make views` |
| 1.1 | `e69b9b8` | SEQ_ERRORS and DROPS stop at 0xFFFF, as a functional ECO on release 1.0's routed top | `git checkout e69b9b8`, `make signoff` (builds release 1.0 and the ECO and signs off all three, run `signoff-04`), then `make views VIEWS_TOP_DIR=build/demap_eco1 VIEWS_DIR=build/views-1.1` |
| 1.0 | `f81b64c` | first release | `git checkout f81b64c`, `make signoff` (run `signoff-03`), then `make views` |

At `7eea7c3`, `e69b9b8` and `f81b64c` the sign-off configurations of the
derivative do not exist, and at the last two the bench file is release
1.0's, so a sign-off run there beside today's locked files fails the lock
check only (`signoff lock` names the missing or differing files). Their
other checks are as their records give them.

## Targets and results

| target | limit | release 1.6 grade `demap_1g2`, run `signoff-09` | release 1.5 two-lane, runs `release15-01` and `signoff-08` | release 1.5 `demap_1l`, runs `release15-01` and `signoff-08` | release 1.4 two-lane, runs `signoff-07` and `signoff-08` | release 1.4 `demap_1l`, runs `signoff-07` and `signoff-08` |
|---|---|---|---|---|---|---|
| throughput | at least 2 REs per cycle (derivative: 1) | 2.00 (2.4 G RE/s), bench workload on the RTL and on both final netlists | 2.00, bench workload on the patched RTL and on both final netlists | 1.00, the same | 2.00 | 1.00 |
| sample-in to LLR-out latency | at most 40 cycles | 28 | 28 | 28 | 28 | 28 |
| decision loop | at most 32 cycles | 23 (LOOP_CYCLES) | 21 (LOOP_CYCLES) | 21 | 21 | 21 |
| clk_core setup, SS with 5% OCV | non-negative | +13.2 ps partition, +28.1 ps top, at 0.833 ns | +23.9 ps top (partition +36.0 ps, release 1.4's) | +48.1 ps (partition +45.7 ps) | +36.0 ps partition, +24.1 ps top | +45.7 ps, +48.1 ps |
| hold, every mode and corner | non-negative | +8.7 ps partition, +16.6 ps top | +6.8 ps top (partition +7.4 ps) | +14.7 ps (partition +6.8 ps) | +7.4 ps partition, +6.7 ps top | +6.8 ps, +14.6 ps |
| flat timing across both levels | non-negative | +22.8 ps setup (SS), +4.6 ps hold (FF), at 0.833 ns | +23.5 ps setup (SS), +5.5 ps hold (FF) | +40.5 ps, +8.0 ps | +23.5 ps, +5.5 ps | +40.5 ps, +8.0 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.42% and 0.34%; 1.29% and 1.18% (sums 1.71% and 1.52% of 3%) | 0.97% VDD and 1.11% VSS (partition 0.36% and 0.28%) | 1.13% and 1.36% (partition 0.32% and 0.30%) | 0.36% and 0.28%; 0.97% and 1.11% | 0.32% and 0.30%; 1.13% and 1.36% |
| power, TT workload | goals: 420 mW block, 88.6 mW partition (two-lane); grade 465 mW and 100 mW | 94.7 mW partition, 443.9 mW block | 377.7 mW block | 217.9 mW block | 80.9 mW partition, 377.7 mW block | 44.0 mW partition, 217.9 mW block |
| outline | two-lane at most 170,500 um2, derivative 120,000 um2; about 1.2:1 | 452.3 x 376.9 um, the two-lane block's | 452.3 x 376.9 um, unchanged | 374.5 x 312.1 um, unchanged | 452.3 x 376.9 um (170,482 um2) | 374.5 x 312.1 um (116,903 um2) |
| pin file | the two-lane port list and order | `doc/pins.txt` matches | `doc/pins.txt` matches, unchanged | `doc/pins_1l.txt` matches, unchanged | `doc/pins.txt` | `doc/pins_1l.txt` |
| SLVT share, final netlists | at most 32% per level | 13.4% partition, 12.9% top | 6.7% top | 6.1% top | 14.4% partition, 6.7% top | 8.2% partition, 6.1% top |
| mutants, all and control | 85% and 70% | 27/30, 14/20 partition; 29/30, 20/20 top | 29/30, 20/20 top (patched RTL) | 27/30, 19/20 | 27/30, 14/20 partition; 29/30, 20/20 top | 27/30, 15/20; 27/30, 19/20 |
| metal-only change | no cell added, removed, resized or moved | none made; each level's start passed the frozen check with a trial change | 0, 0, 0, 0; 14 nets rerouted (goal 17) | 0, 0, 0, 0; 24 nets rerouted (goal 25) | | |
| sign-off | SIGNOFF PASS at every level | PASS: partition 28, top 29 checks; release runs 29 and 30 | PASS, 30 checks; release run PASS, 31 | PASS, 30 checks; release run PASS, 31 | PASS: partition 28, top 29 checks; release runs 29 and 30 | PASS: 27 and 29; release runs 28 and 30 |

The partitions of release 1.5 are release 1.4's layouts, so their figures
are those of run `signoff-07`; flat timing was run again with each changed
top. Run `signoff-08` rebuilt every level from an empty build and gave each
figure of this table again, to the digit.

### The 1.2 GHz grade

The grade's trial (`runs/grade-trial-01.rst`) placed and routed release
1.4's RTL at 0.833 ns and listed what failed: the update's multiply and
scaling in the partition (-48.1 and -19.8 ps placed), the samples into the
partition (-17.8 ps routed, from the pins through 700 ps of budget), and
`llr_ready` into the LLR station at the top (-38.2 ps routed). Every other
class closed on faster cells. The grade therefore

- registers every chain's samples in a station in the top, above their pins,
  and takes them into the partition one edge later, so the control word
  still meets its samples at edge 4;
- splits the update's error multiply and its gain scaling into two stages
  each, which moves the store write from edge 25 to 27 (loop 23 cycles) and
  keeps the writes on the cycle parity that keeps them from the reads;
- drives the LLR port from a two-entry station (`rtl/llr_station.sv`) whose
  data registers load from registered state and whose ready reaches only its
  head, count, full bit and output selects, which stand at the `llr_ready`
  pin, reset from a synchronizer of `rst_core_n` of their own (review G2).

No cycle is added between the tracker output and the noise commit, so the
estimator's taps are unchanged (review G1). The partition is 177.12 um
square at 62% and the column 95.7 um wide. The closing rounds are
`runs/grade-close-01.rst`.

| figure | `antenna_1g2` | `demap_1g2` |
|---|---|---|
| synthesized cells | 34,522 (1.05 GHz: 31,044) | 66,030 (62,535) |
| setup, SS (sign-off) | +13.2 ps | +28.1 ps |
| hold, worst corner | +8.7 ps | +16.6 ps |
| power, TT workload (goal) | 94.7 mW (100 mW) | 443.9 mW (465 mW) |
| static drop VDD, VSS (0.5% and 2.5%) | 0.42% and 0.34% | 1.29% and 1.18% |

The partition draws 94.7 mW: 4.2 mW clock network, 14.5 mW registers,
11.5 mW logic, 4.7 mW SRAM Liberty power and the fixed 59.8 mW of its 13
SRAMs at 4.6 mW each. The block draws 443.9 mW: the four partitions
378.9 mW and the top's own 65.0 mW (7.6 mW clock network, 23.4 mW
registers, 15.1 mW logic, 0.5 mW SRAM Liberty power and the fixed 18.4 mW
of its 4 SRAMs), against the 451 mW that the guide estimated (run
`signoff-09`, `flow/power_breakdown.py`). The physical design guide,
section 1.2 GHz grade, derives the goals, the stage budget of about 630 ps and the grade's port budgets, and the bus plan gives
its buses with their flat slack.

### Release 1.5's change

Each counter's clear acts through its own reset logic: every pin of the
counter's logic that reads the core reset moves to a net that carries the
reset or the clear, driven by spare gates of the nearest cluster. The
physical design guide (section Spare cells and decoupling capacitance) and
run `release15-01` give the plan, the rounds and the timing.

| figure | `demap` | `demap_1l` |
|---|---|---|
| spares used | 5 in `spare_column_12`: AOI21, AOI22, 2 INV, BUF | 9 in `spare_channel_west_3`: AOI21, AOI22, BUF, 2 INV, 4 NAND2 |
| spare gates left | column 403, south 102, channel_west 68, channel_east 17 | column 170, south 255, channel_west 59, channel_east 34 |
| reset pins moved, new nets, rewired nets | 38, 5, 7 | 36, 9, 11 |
| longest new connection (reach 48 um) | 25.2 um | 50.7 um, to the DROPS held bit |
| mask layers changed (XOR of the GDS) | M2 to M6, V1 to V5 | M2 to M7, V1 to V6 |
| `llr_ready` paths, SS setup and FF hold, before and after | +15.6 to +15.7 ps and +32.0 ps, none of their nets changed | +51.1 to +51.0 ps and +33.9 ps, none changed |

The new wires run on M2 to M4. The other layers change because the nets
whose pins moved (the core reset's buffered branches, the held bits, the
capture and the clusters' tie nets) are routed again whole, and their old
wires ran up to M6 (M7 at one lane). No layer below M1 differs.

### Spare cells and decap

Every cluster holds 6 NAND2x1, 4 NOR2x1, 2 INVx1, a BUFx2, an AOI21x1, an
OAI21x1, an AOI22x1, an OAI22x1 and an SDFHx1 (all RVT) with a TIELO of its
own, 1.968 um2. Clusters stand on a 43.2 um grid over every region that
holds registers, so that every register in a region lies within 48 um of
one, the longest connection that a metal-only fix can add in a tenth of the
period at the slow corner. Decap fills 90% of each region's free sites,
nearest the clock gates, leaf drivers, SRAM edges and bus stations first,
before the last global route. The physical design guide, section Spare
cells and decoupling capacitance, derives both. Run `signoff-07`:

| level | clusters | spare cells | farthest register in a region | decap | utilization, decap and fill out |
|---|---|---|---|---|---|
| `antenna` | 19 | 361 | 28.9 um | 2,008 um2 (34 pF) | 80.25% (release 1.3: 80.20%) |
| `demap` | 35 | 665 | 43.8 um | 21,302 um2 (356 pF) | 82.57% (82.56%) |
| `antenna_1l` | 16 | 304 | 30.3 um | 1,308 um2 (22 pF) | 78.94% (78.70%) |
| `demap_1l` | 31 | 589 | 45.4 um | 22,976 um2 (384 pF) | 73.55% (73.51%) |

The spares draw 24 uW a partition and 44 uW in the two-lane top at the TT
workload, almost all of it the spare flops' clock power (0.03 and 0.06 uW
of leakage). Sign-off has no view of the decap cells, whose simulated
leakage is 0.16 uA a partition and 1.7 uA in the top. The block's power
rose by 0.70 mW, 0.14 mW of it the spares and the rest the new layouts.
No spare pin but the spare flops' clocks toggles in the workload
(`tests/spare_activity.py`).

Slack through an SRAM rests on the SRAM's typical-only timing view with a
10% derate, and its power on its Liberty view and the 4 mW that the limits
add to every SRAM, so those figures are estimates. The fixed 4 mW a macro is
224 mW of the two-lane block's figure and 128 mW of the derivative's, and no
design change moves it. The gate-level figures come from a zero-delay
simulation of the routed netlists, which checks function and cycle counts
and leaves timing to static analysis.

The derivative draws 217.9 mW at the TT workload: 44.0 mW in each partition
(2.2 mW clock network, 7.2 mW registers, 4.3 mW logic, 2.2 mW SRAM Liberty
power and the fixed 28 mW of its seven SRAMs) and 42.1 mW in the top's own
logic and SRAMs, of which the fixed SRAM adder is 16 mW. Each store SRAM is
clocked in exactly the cycles in which it is enabled (`runs/signoff-07.rst`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demap_pkg.sv` holds the sizes, the lane count, bus layouts and fixed distances between the levels |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` and `rtl/demap_tables_pkg.sv` |
| `tb/` | self-checking top-level testbench (`tb/README.rst` lists the runs) |
| `eco/` | release 1.5's RTL, model and bench change as a patch (`release-1.5.patch`) and its make steps |
| `designs/` | sign-off's design files of the partitions, the derivative's top, release 1.5's tops and the grade's levels (the two-lane top's is `design.json`) |
| `tests/` | generated cases, the bench script, CI and sign-off steps, scan shift, four-state reset, gate-level bench, equivalence and gating proofs, SRAM clocking and read timing, block SDC and slack checks |
| `constraints/` | SDC by level and grade, each serving both modes (func, shift), and the generated stand-alone block SDC of each product, mode and corner |
| `flow/` | layout stages as OpenROAD Tcl, with Python for the floorplan, pins, pin file and picture; `flow.mk` holds the settings of each lane count |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration per level (`antenna`, `demap`, `antenna_1l`, `demap_1l`, `antenna_1g2`, `demap_1g2`), of release 1.5's tops (`demap_r15`, `demap_1l_r15`) and of metal-only changes, the locked limits and the open list (`signoff/pending`) |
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
both levels flat, hold each level's spare clusters, scan chains and decap to
the plan (`flow/check_floorplan.py` with `--chains` and `--routed`), and
fail on negative slack, router violations or a bump list that
`signoff/pending` and the sign-off configuration do not match. On each
routed top it then makes release 1.5's change (`make demap-metal-start
release15-sources demap-release15-synth demap-release15`), proves the
changed netlist equal to the patched RTL and holds the used spares to the
floorplan check, and the function checks run the patched bench at both lane
counts (`make release15-bench`). The 1.2 GHz grade runs as a third flow
(`build/grade1g2`) through detailed routing, with its early, floorplan,
equivalence, scan shift, SLVT, four-state reset, pin file and flat timing
steps, its bench in both simulators and its function checks, and CI checks
release 1.5's synthesized and routed netlists of both lane counts against
their SHA-256 in `tests/netlist_hashes.txt` (`tests/check_netlist_hashes.py`,
seen failing on a changed byte, a missing file and a bad list line). It ends
with a line `N passed, N failed`. At commit `64ce609` it took 29 min 5 s
in a clean clone with an empty home folder (87 passed, 0 failed), with
nothing else running; the grade's top-level mutant draw on three cores is
its longest step. At `5c97392`, beside run `signoff-09` on 12 cores, it took
34 min 25 s (87 passed, 0 failed).

`make signoff RECORD=1 RELEASE=1` rebuilds both lane counts' levels to GDS
side by side, runs the whole sign-off at each level with the figures
recorded, then a release run of each level on the same layouts, and the
project's own checks on those layouts: scan shift, equivalence of every
level, the SRAM gating proofs against release 1.1 (`make
equivalence-gating`), the SRAM clocking check on the workload activity
(`tests/sram_clocking.py`), the spare activity check
(`tests/spare_activity.py`), the read timing runs, the four-state reset, the
gate-level workload and back-pressure runs, flat timing, the pin file, the
SLVT share, the floorplan check with the spares and decap, the slack check,
and a metal-only trial change on each level's routed layout (`make
LEVEL-metal-start LEVEL-metal-trial`) through sign-off's frozen check
(`signoff/LEVEL_metal.toml`). Release 1.5 follows on each lane count's
routed top (`tests/release15.sh`): the change, the proof against the patched
RTL, the floorplan and spare activity checks with the used spares, the mask
layers, the pin file, the SLVT share, the patched bench, scan shift, the
four-state reset, the gate-level workload, back-pressure and clear runs,
flat timing with the changed top, its views and block SDC check, then its
sign-off and release runs after the release 1.4 top's. Run `signoff-07`
(release 1.4 alone) took 2 h 43 min. With release 1.5 the two-lane top has
four sign-off runs of 45 to 60 minutes in a row, and run `signoff-08`, the
whole of it, took 3 h 47 min (98 passed, 0 failed). `PRODUCTS` picks some
of `block`, `lanes1` and `grade1g2` (default all three, whose two-lane tops'
sign-off runs take turns, about 23 GB each). The grade's chain adds the
static drop of both levels summed per rail (`tests/drop_sum.py`) and its
block SDC check, and runs no release 1.5 step; alone (`make signoff
RECORD=1 RELEASE=1 PRODUCTS=grade1g2`, run `signoff-09`) it took 1 h 34 min
(31 passed, 0 failed).
`make views`, `make BUILD=build/lanes1 LANES=1 views` and `make GRADE=1g2
views` then write the hand-off views of each, and `make block-sdc-check BLOCK_SDC_WRITE=1` (with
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

- Release 1.6, the 1.2 GHz grade: the trial of release 1.4's RTL at
  0.833 ns with its failing path classes (`runs/grade-trial-01.rst`,
  review G3), the grade's stages under `DEMAP_1G2` with the 1.05 GHz and
  one-lane netlists unchanged byte for byte (CI), both levels placed with no
  failing path and routed with positive slack at the slow corner, the bench
  on the grade's RTL in both simulators (latency 28, loop 23), the
  specification's schedule of the grade, the workload's pilot symbol
  followed by a data symbol at full rate with NOISE_LOG and every LLR
  checked (review G1), the station's own reset synchronizer with the reset
  sweep (G2), the grade's power goals (G4), its floorplan, stations, spare
  clusters and decap by release 1.4's rules, metal-only start
  configurations, hand-off SDC checked at six mode and corner pairs, bus
  plan, integration guide and layout picture.
- SIGNOFF PASS at `antenna_1g2` and `demap_1g2` with the figures recorded
  and a release run of each, from an empty build, with every own step of
  the grade passing in that run (run `signoff-09`, `runs/signoff-09.rst`).
- Release 1.5: SEQ_ERRORS and DROPS set to 0 by a write of 1 to their
  STATUS bit, with the flag's configuration transfer. The RTL, model and
  bench change is `eco/release-1.5.patch`, which make applies to a copy
  (`make release15-sources`, `release15-cases`, `release15-bench`); `rtl/`,
  `model/` and `tb/` stay release 1.4's. The specification and interface
  give the rule (the clear wins in the counter and the event sets the flag),
  the read rule (old count until STATUS[6] reads 0, at most 25 clk_reg
  cycles after the write, 27 with late synchronizers), what a clear meets
  at each reset, and a probe for the release, since ID is unchanged. The
  patched bench tests each case in mid-traffic, in both simulators at both
  lane counts, and each new check was seen to fail on release 1.4's RTL,
  a hand mutant or a cut-down test (`tb/README.rst`).
- The change in metal: `flow/counter_clear.py` finds each counter's reset
  pins, the held bit and the capture by query, and `flow/counter_clear.tcl`
  wires them to the nearest cluster's AOI, inverter and buffer, routes only
  the changed nets on M2 to M4, lists the used spares and the changed nets,
  and times the `llr_ready` paths before and after. No cell is added,
  removed, resized or moved; fill, decap, the grid and M8 and M9 are
  untouched (sign-off's frozen check). Proved equal to the patched RTL at
  both lane counts (`tests/equivalence.sh demap --eco`), in CI too.
- Sign-off configurations `signoff/demap_r15.toml` and
  `signoff/demap_1l_r15.toml` include the locked limits, freeze release
  1.4's routed DEF and set goals of no cell changed and at most 17 and 25
  rerouted nets. SIGNOFF PASS at both in run `release15-01`, and the
  release runs passed (31 checks each); again in run `signoff-08`.
- One whole `make signoff RECORD=1 RELEASE=1` from an empty build with
  release 1.5 (run `signoff-08` at `8d5c39a`): SIGNOFF PASS and a release
  run at all six levels, and every own step of both releases passing in
  that run, the block SDC check with release 1.5's hand-off SDC, the
  floorplan and spare activity checks with the used spares, flat timing
  with the changed tops, and the six steps that failed in run `signoff-07`
  included. This answers review item F1.
- Release 1.5 has hand-off SDC of its own: in run `release15-01` the block
  SDC check failed at both lane counts against release 1.4's, whose port
  budgets count from a register arrival that the change moved by up to
  1.2 ps (figures up to 2.4 ps apart). With its own it passed at 6 of 6
  mode and corner pairs at each lane count in runs `release15-02` and
  `signoff-08`.
- The floorplan check and the spare activity check take the list of used
  spares, hold every other spare to the plan and report the spares left per
  region; both were seen to fail on a list one spare short.
  `flow/mask_layers.py` lists the changed mask layers by XOR and fails on a
  layer below M1 (seen to fail on an Active shape).
- Hand-off views of release 1.5 for both lane counts (`BUILD/views_r15`)
  with hand-off SDC of their own (`constraints/demap_r15_block_*`,
  `constraints/demap_1l_r15_block_*`), checked against the project's SDC on
  the changed tops. The two-lane layout picture shows release 1.5.
- Review of release 1.4 (`doc/design_review.rst`, F1 and F2): release 1.5's
  own steps live in one script that `make signoff` calls and that also runs
  alone, and the `llr_ready` paths are named before and after the change,
  with no net of theirs changed.
- Release 1.4: spare cells and decap in the base layers of `antenna`,
  `demap`, `antenna_1l` and `demap_1l` (`flow/spares.tcl`). The cluster mix
  is sized from release 1.1's change as spare gates (32 gates, two
  clusters a counter), the 48 um reach and 43.2 um grid from the slow
  corner's wire and drive, and the decap from the charge that the clock
  network and registers switch in a cycle, which exceeds the free sites in
  every partition region (`runs/spare-plan-01.rst`, with the decap cells'
  capacitance and leakage simulated from the kit by
  `flow/decap_capacitance.py`). The regions are found by query: the
  partition's logic, edge strips, SRAM channels and the slot over its lone
  SRAM, and the top's column, south strip and channels.
- Spares are placed FIRM after global placement with their own tie cells,
  the flops clocked on the tree and kept out of the scan chains; decap is
  placed FIRM after the last legalization. No sign-off configuration needed
  an entry for them, and every check passed with them in.
- The floorplan check holds the spares (names, mix, status, own tie net,
  open outputs, clock, count per region against the grid rule, 48 um reach),
  the chain file and the decap share of each region to the plan, and fails
  on a removed cluster, a moved input or a misplaced decap cell; the spare
  activity check finds no spare pin toggling in the workload.
- Each level's routed layout serves as the start of a metal-only change:
  `make metal-start`, `signoff/LEVEL_metal.toml`, and a trial change that
  passed the frozen check at all four levels (0 cells added, removed or
  moved, 2 nets rerouted). The integration guide says how a fix uses them.
- Review of release 1.3 (`doc/design_review.rst`, E1 and E2): the worst
  paths of the two-lane partition at releases 1.2, 1.3 and 1.4 are named in
  `runs/signoff-07.rst`, setup repair keeps a 10 ps margin, and the
  partition's setup is +36.0 ps (was +16.4 ps). The derivative's south
  strip takes spares only where registers are and 18,067 um2 of decap.
- Scan chain ends keep off a synchronizer's first stage by moving the last
  member that is none to the end; the old swap failed where two such stages
  ended a chain (`runs/spares-01.rst`).
- Earlier releases' items stand: the one-lane derivative and its floorplan,
  the SRAM clock gating and its proofs and checks, the specification,
  interface, integration and physical design guides, bus plan and review
  table, the bit-exact model, the top grid, port buffers and hold repair,
  the hand-off views and block SDC of each lane count.

Open and known weaknesses:

- The grade's bench and sign-off runs take clk_core at 0.8325 ns. The bench
  toggles the clock every half period rounded to the picosecond, so 0.833 ns
  runs at 834 ps, slower than the grade, and there a core reset driven 50 ps
  after a clk_reg edge falls on a clk_core falling edge, which Verilator
  misses: the SRAM wrapper's assertion then fails in `test=reset_core` with
  the 1.05 GHz RTL as well. At 834 ps Verilator passes the other 12 runs of
  the grade's RTL and the four-state simulator all 13. At 0.8325 ns the bench
  runs at 832 ps, faster than the grade, and no clk_reg drive can meet a
  clk_core edge there.
- The whole `make signoff` of the three products was not run: its two-lane
  tops' six sign-off runs go one after another under the memory lock, about
  six hours. Run `signoff-09` signs off the grade alone and run `signoff-08`
  the 1.05 GHz products, whose netlists are unchanged (CI).
- The grade's partition mutant draw leaves 27 of 30 and 14 of 20 control
  mutants, at the bar, with survivors of the kinds reasoned in
  `tb/README.rst`; the top's draw leaves the write queue's count bit.
- The grade's partition scan inputs take 540 ps of budget because the top's
  wire from its west scan pins to the south-west copy's column-side pins
  takes 124 ps; only flat timing sees the two together.
- The trial's named paths into the station from the core reset (review G2)
  had over 60 ps at the trial's top; the grade keeps the reset one register
  from a synchronizer anyway.
- At one lane the DROPS held bit joins 50.7 um from its nearest pin, 2.7 um
  beyond the 48 um reach, since no cluster lies within reach of both the
  register file's corner and the counters. It is a crossing under a 952 ps
  maximum delay with 316 ps of slack.
- The change routes again, whole, every net whose pins moved, so its mask
  cost is M2 to M6 and V1 to V5 (two lanes) and M2 to M7 and V1 to V6 (one
  lane), although the new wires run on M2 to M4. The router also rerouted 2
  neighbouring signal nets at two lanes and 4 at one lane, one of them a
  gated clock leaf; timing and the `llr_ready` paths are unchanged.
- The counters read the old count until the clear reaches the register
  side (no mask in metal). The bench's timing sweep measured 18 clk_reg
  cycles against the derived 24. The model has no drop counter, so DROPS
  is checked by the bench's own tests only. (Every check of the patched
  bench has now been seen failing on a bad input; `tb/README.rst` names
  them.)
- The sign-off mutant draws on the patched RTL drew no mutant in the
  changed counter logic; the hand mutants of `tb/README.rst` stand for it.
- The plan's check of the change samples random states and is no proof: a
  first version that left a DROPS reset pin in place passed it, and was
  caught by sign-off's equivalence and gate-level runs
  (`runs/release15-01.rst`). The project's own proof of that version ended
  without an answer, not with a difference.
- Sign-off has no view of the decap cells, so their capacitance and leakage
  are simulated figures, and supply droop is not simulated. The decap holds
  about 6% of the charge need in each partition and 37% (two lanes) and 60%
  (one lane) in the tops.
- The decap share is 90% of the free sites that can take a decap cell, as
  the insertion counts them. Partial fills leave slivers narrower than the
  smallest decap, so the sites left for fill are mostly those slivers.
- The two-lane partition's SLVT share rose from 12.3% to 14.4%, since
  setup repair with its margin swaps more cells (limit 32%).
- The two-lane top's setup fell from +32.5 to +24.1 ps and its hold from
  +10.4 to +6.7 ps; its worst path is the LLR port's `llr_ready` into the
  station. The decap cells carry M1 obstructions, and two decap placements
  that differed only at region edges moved the top's flow slack by 14 ps.
- 311 registers of the two-lane partition and 201 of the one-lane one lie
  outside every region, in SRAM halos and margins under 2 um; they are
  within 44.8 um and 37.9 um of a cluster.
- The derivative's top global route ends with 4 gcell edges over the
  detailed router's share (release 1.3: 3), with free tracks left, and
  detailed routing ends with 0 violations; the two-lane top has 3 (21).
- The proof that an SRAM's read data after a cycle without enable never
  matters stays undecided (`runs/equivalence-gating-01.rst`). The read
  timing assertions live in a patch that `make read-timing` applies to a
  copy of the RTL, since they fire in sign-off's gate-level runs before the
  reset has come through. No bench run raises `scan_en`, so the shift half
  of the gate assertion is never exercised in simulation.
- At one lane the gating proof compares against release 1.1 with the
  one-lane store applied, since no release 1.1 has seven SRAMs.
- The partition's control mutant score stays at 14 of 20 at two lanes,
  exactly at the 70% bar, with the survivors listed in `tb/README.rst`.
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
