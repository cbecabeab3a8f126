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
`DEMAP_1G2`.

![Merged two-lane block of release 1.7: the partitions' and the column's SRAMs (hatched), the placement with its decap, the spare clusters marked and the M7 to M9 grid dimmed](doc/demap_layout.png)

![Merged one-lane derivative of release 1.7, drawn the same way](doc/demap_1l_layout.png)

![Merged 1.2 GHz grade of release 1.7, drawn the same way: wider partitions and a narrower column in the same outline](doc/demap_1g2_layout.png)

The pictures are drawn by `flow/block_picture.py` (`make demap-picture`,
with `BUILD=build/lanes1 LANES=1` for the derivative and `GRADE=1g2` for the
grade) from the merged GDS and the DEFs of runs `signoff-10` (block and
derivative) and `signoff-12` (grade).

**Release 1.7: every product laid out again and signed off at all six
levels.** Run `signoff-10` (`make signoff RECORD=1` in a fresh clone of
`aa5581b`) built the two-lane block, the one-lane derivative and the
1.2 GHz grade and gave SIGNOFF PASS with the figures recorded at `antenna`,
`demap`, `antenna_1l`, `demap_1l` and `antenna_1g2`, with every own step of
the three products passing. The grade's top `demap_1g2` failed there on one
check, the clock slew at TT (60.399 ps against 60 ps on 7 pins of the LLR
station). The top's flow now has a clock slew ECO stage on the routed
database (`flow/top_eco.tcl`), which made that leaf's buffer a BUFx8; the
block's and the derivative's tops come out of it byte for byte unchanged.
Run `signoff-12` (`make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2` in a
fresh clone of `e70323e`) gave SIGNOFF PASS at `antenna_1g2` and
`demap_1g2` with a release run of each, and every own step of the grade
passed (make signoff ended with 31 passed, 0 failed). Of the later commits,
`c07853d` adds bench runs outside the sign-off bench, and the rest change
documents and records only. `signoff/pending` is empty. Release 1.7 mends two
faults of the top's RTL that every product had: the transfers of a symbol
that a sequence error cuts took the next symbol's noise log, and a SLOT
write made just before a core reset loaded after it. Its RTL also holds
release 1.5's counter clear, in the grade too, so no metal-only change is
needed. The block's and the derivative's four levels passed their release
runs (`signoff run --release`) on the layouts of run `signoff-10`, run by
hand afterwards (run `release17-01`, `runs/release17-01.rst`), so every
level of release 1.7 has passed a release run.

## Releases

| release | commit | change | rebuild and sign off |
|---|---|---|---|
| 1.7 | this one (figures at `aa5581b`, run `signoff-10`, and for the grade at `e70323e`, run `signoff-12`) | every product laid out again from RTL that holds release 1.5's counter clear (now in the grade too), carries each transfer's L_N with it and drops a SLOT write pending at a core reset; a clock slew ECO stage on the routed top | `make signoff RECORD=1 RELEASE=1` (runs `signoff-10`, 2 h 9 min without release runs, and `signoff-12` for the grade, 2 h 4 min), then `make views`, `make BUILD=build/lanes1 LANES=1 views` and `make GRADE=1g2 views` |
| 1.6 | `b9f9ea1` (figures at `5c97392`, run `signoff-09`) | the 1.2 GHz grade `antenna_1g2`, `demap_1g2` at clk_core 0.833 ns, in the two-lane outline and pins, with release 1.4's function | `git checkout b9f9ea1`, `make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2` (run `signoff-09`, 1 h 34 min), then `make GRADE=1g2 views` |
| 1.5 | `b9f9ea1` (figures at `8d5c39a`, run `signoff-08`; the change's own figures at `15a738a`, run `release15-01`) | SEQ_ERRORS and DROPS cleared with their STATUS flags, in metal on release 1.4's routed tops | `git checkout b9f9ea1`, `make signoff RECORD=1 RELEASE=1 PRODUCTS="block lanes1"` builds release 1.4 and then 1.5 (run `signoff-08`, 3 h 47 min); on a built release 1.4, `tests/release15.sh 2 build 10-12 0-5 -` and `tests/release15.sh 1 build/lanes1 13-14 6-9 -` (with `SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`) make the change, sign it off and write its views into `BUILD/views_r15` |
| 1.4 | `b9f9ea1` (figures at `59590b9`) | spare cells and decap in every level's base layers | `git checkout b9f9ea1`, `make signoff RECORD=1 RELEASE=1 PRODUCTS="block lanes1"`, then `make views` and `make BUILD=build/lanes1 LANES=1 views` |
| 1.3 | `3551b6e` (figures at `78827ba`) | one-lane derivative `demap_1l`; the two-lane partition placed again | `git checkout 3551b6e`, `make signoff RECORD=1 RELEASE=1` (run `signoff-06`), then the two `make views` |
| 1.2 | `7eea7c3` (figures at `ac914a1`) | SRAM clock gates, new layout of both levels | `git checkout 7eea7c3`, `make signoff` (run `signoff-05`), then `make views` |
| 1.1 | `e69b9b8` | SEQ_ERRORS and DROPS stop at 0xFFFF, as a functional ECO on release 1.0's routed top | `git checkout e69b9b8`, `make signoff` (builds release 1.0 and the ECO and signs off all three, run `signoff-04`), then `make views VIEWS_TOP_DIR=build/demap_eco1 VIEWS_DIR=build/views-1.1` |
| 1.0 | `f81b64c` | first release | `git checkout f81b64c`, `make signoff` (run `signoff-03`), then `make views` |

Release 1.5's change is no longer part of the build or CI, since the new
layouts carry the clear in their RTL. Its patch (`eco/release-1.5.patch`),
make steps (`eco/release.mk`, `tools/release15.mk`), script
(`tests/release15.sh`), metal-only stage (`flow/counter_clear.py`,
`flow/counter_clear.tcl`), sign-off configurations (`signoff/demap_r15.toml`,
`signoff/demap_1l_r15.toml`) and hand-off SDC (`constraints/demap_r15_block_*`,
`constraints/demap_1l_r15_block_*`) stay in the tree and run at commit
`b9f9ea1`, as the rows above give.

At `7eea7c3`, `e69b9b8` and `f81b64c` the sign-off configurations of the
derivative do not exist, and at the last two the bench file is release
1.0's, so a sign-off run there beside today's locked files fails the lock
check only (`signoff lock` names the missing or differing files). Their
other checks are as their records give them.

## Targets and results

Release 1.7, run `signoff-10` (`make signoff RECORD=1` in a fresh clone of
`aa5581b` from an empty build) and, for the grade, run `signoff-12` (`make
signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2` at `e70323e`, on the
grade's layouts of run `signoff-10` with the top taken through the clock
slew ECO):

| target | limit | two-lane block (`antenna`, `demap`) | one-lane derivative (`antenna_1l`, `demap_1l`) | 1.2 GHz grade (`antenna_1g2`, `demap_1g2`) |
|---|---|---|---|---|
| throughput | at least 2 REs per cycle (derivative: 1) | 2.00, bench workload on the RTL and on both final netlists | 1.00, bench workload on the RTL and on both final netlists | 2.00, bench workload on the RTL and on both final netlists |
| sample-in to LLR-out latency | at most 40 cycles | 28 | 28 | 28 |
| decision loop | at most 32 cycles (schedule 21, grade 23) | 21 (LOOP_CYCLES, checked against the schedule) | 21 (LOOP_CYCLES, checked against the schedule) | 23 (LOOP_CYCLES, checked against the schedule) |
| clk_core setup, SS with 5% OCV | non-negative | +34.5 ps partition, +47.8 ps top | +40.1 ps partition, +51.9 ps top | +1.9 ps partition, +17.3 ps top |
| hold, every mode and corner | non-negative | +6.0 ps partition, +14.6 ps top | +8.8 ps partition, +16.6 ps top | +9.0 ps partition, +12.4 ps top |
| flat timing across both levels | non-negative | +34.0 ps setup (SS), +9.2 ps hold | +39.4 ps setup (SS), +4.5 ps hold | +17.3 ps setup (SS), +9.7 ps hold |
| static IR drop, VDD and VSS | 0.5% partition, 2.5% top | 0.33% and 0.32%; 1.06% and 1.07% | 0.28% and 0.28%; 1.16% and 1.23% | 0.39% and 0.38%; 1.27% and 1.22% |
| power, TT workload | goals: 420 mW block, 88.6 mW partition (two-lane); grade 465 mW and 100 mW | 81.3 mW partition, 379.4 mW block | 44.0 mW partition, 218.6 mW block | 95.1 mW partition, 445.9 mW block |
| outline | two-lane at most 170,500 um2, derivative 120,000 um2; about 1.2:1 | 452.3 x 376.9 um (170,482 um2), unchanged | 374.5 x 312.1 um (116,903 um2), unchanged | 452.3 x 376.9 um, the two-lane block's |
| SLVT share, final netlists | at most 32% per level | 13.3% partition, 7.5% top | 8.1% partition, 7.7% top | 17.4% partition, 11.0% top |
| mutants, all and control | 85% and 70% | 27/30, 15/20 partition; 29/30, 20/20 top | 27/30, 16/20 partition; 27/30, 19/20 top | 27/30, 15/20 partition; 29/30, 20/20 top |
| synthesized cells |  | 31,267 partition, 62,705 top | 20,134 partition, 44,831 top | 34,048 partition, 65,688 top |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and a release run of each (`release17-01`) | PASS at both levels, and a release run of each (`release17-01`) | PASS at both levels, and a release run of each |

The figures of earlier releases are in `runs/signoff.csv` and in the
records of runs `signoff-07` (release 1.4), `release15-01` and `signoff-08`
(release 1.5) and `signoff-09` (release 1.6).

The pin files (`doc/pins.txt`, `doc/pins_1l.txt`) match the routed tops of all three products.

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
estimator's taps are unchanged (review G1). In release 1.7 the partition is
176.688 x 177.120 um at 62% and the column 96.6 um wide (177.12 um square
and 95.7 um in release 1.6). The closing rounds are
`runs/grade-close-01.rst`.

Release 1.7's figures (run `signoff-12`):

| figure | `antenna_1g2` | `demap_1g2` |
|---|---|---|
| synthesized cells | 34,048 (1.05 GHz: 31,267) | 65,688 (62,705) |
| setup, SS (sign-off) | +1.9 ps | +17.3 ps |
| hold, worst corner | +9.0 ps | +12.4 ps |
| power, TT workload (goal) | 95.1 mW (100 mW) | 445.9 mW (465 mW) |
| static drop VDD, VSS (0.5% and 2.5%) | 0.39% and 0.38% | 1.27% and 1.22% |
| clock slew at TT (60 ps) | 44.1 ps | 47.4 ps (60.4 ps before the ECO, run `signoff-10`) |

In release 1.6 (run `signoff-09`) the partition drew 94.7 mW: 4.2 mW clock network, 14.5 mW registers,
11.5 mW logic, 4.7 mW SRAM Liberty power and the fixed 59.8 mW of its 13
SRAMs at 4.6 mW each. The block draws 443.9 mW: the four partitions
378.9 mW and the top's own 65.0 mW (7.6 mW clock network, 23.4 mW
registers, 15.1 mW logic, 0.5 mW SRAM Liberty power and the fixed 18.4 mW
of its 4 SRAMs), against the 451 mW that the guide estimated (run
`signoff-09`, `flow/power_breakdown.py`). The physical design guide,
section 1.2 GHz grade, derives the goals, the stage budget of about 630 ps and the grade's port budgets, and the bus plan gives
its buses with their flat slack.

### Release 1.7's changes

Two faults of the top's RTL were in every product. A transfer of a symbol
that a start with a sequence error cuts could take the next symbol's noise
log: the next symbol's first transfer of a carrier loads NOISE_DEFAULT (or,
at one lane, the held estimate) one edge after the tracker, while the LLR
unit read the live value about 16 cycles later and the partition's update
through the configuration word. Each transfer now takes its L_N one edge
after the tracker stage and carries it (15 stages of 8 registers in the top,
3 in each partition). A commit of the previous symbol still arrives in time,
since in whole symbols it lands with the next first transfer of its carrier
at the latest, one cycle before the capture. A SLOT write that waited in the
register file behind a configuration transfer when `rst_core_n` fell went
out after the reset and loaded at the next symbol 0. The register file now
drops a SLOT write pending when it first sees the core reset.

The top's flow has a clock slew ECO stage between route and fill
(`9_eco`, `flow/top_eco.tcl`, `make demap-eco`). It times the routed clock
pins at the typical corner on extracted wires, steps the driver of any leaf
with a pin over `ECO_CLOCK_SLEW` (55 ps, 5 ps inside sign-off's 60 ps) up in
size into the place of the nearest decap cell that holds it, routes only the
buffer's two nets again, and stops with an error if a pin is still over.
The tree builder's slew aim is the limit itself, and the grade's top had
ended 0.4 ps over it on one leaf of 34 LLR station registers at the row's
east end: its BUFx5 became a BUFx8 1.35 um away, in place of a DECAPx10,
and the worst pin went from 60.4 to 47.4 ps in sign-off. The block's and
the derivative's tops have nothing over the target (51.1 and 44.3 ps by the
flow's extraction), and their DEF, netlist and GDS are those of run
`signoff-10` byte for byte. The physical design guide (Top-level floorplan, Clock slew ECO)
describes the stage.

Release 1.5's counter clear, a patch applied to a copy and a metal-only
change on release 1.4's tops until now, is part of the RTL of every
product, so the grade now has it too. The layouts are new, so no spare is
used. The five store, queue and bank assertions removed before release 1.0
are back behind a reset guard, and the bench holds LOOP_CYCLES to the
schedule's value. `tb/README.rst` lists the new runs and what each was seen
failing on.

### Release 1.5's change in metal

Release 1.5 made the clear in metal on release 1.4's tops; from release 1.7
the RTL carries it and no spare is used. Each counter's clear acts through its own reset logic: every pin of the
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
| `tb/` | self-checking top-level testbench and the checks bound to the final netlists (`tb/README.rst` lists the runs) |
| `eco/` | release 1.5's RTL, model and bench change as a patch (`release-1.5.patch`) and its make steps, which run at `b9f9ea1`; release 1.7's RTL holds the change |
| `designs/` | sign-off's design files of the partitions, the derivative's top and the grade's levels (the two-lane top's is `design.json`), and of release 1.5's tops |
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
counts, runs the bench in both simulators at both lane counts and in the
grade, a four-state reset run of each, the bench with the SRAM read timing
assertions added (`make read-timing`) at both lane counts, and the sign-off
command's lock, design, bench, coverage and mutant checks at all six levels.
These function checks run beside three flows, on cores of their own. The
two-lane flow (`build/`), the one-lane flow (`build/lanes1`) and the
grade's flow (`build/grade1g2`) each take their levels from synthesis
through detailed routing to GDS, and on the way run sign-off's early checks
and the floorplan check on each placed level, prove the synthesized and
routed netlists equal to their RTL, shift through every scan chain, measure
the SLVT share of each final netlist against 32%, run the four-state reset
on both final netlists, check the pin file, time both levels flat, hold each
level's spare clusters, scan chains and decap to the plan
(`flow/check_floorplan.py` with `--chains` and `--routed`), fail on negative
slack, router violations or a bump list that `signoff/pending` and the
sign-off configuration do not match, and compare the synthesized and routed
netlists with their SHA-256 in `tests/netlist_hashes.txt`, which are those
of runs `signoff-10` and, for the grade's top, `signoff-12` (`tests/check_netlist_hashes.py`, seen failing on a
changed byte, a missing file and a bad list line). It ends with a line
`N passed, N failed`. At commit `c07853d` it took 45 min 26 s in a clean clone with an empty home folder (78 passed, 0 failed), beside run `signoff-12` on the same cores.

`make signoff RECORD=1 RELEASE=1` rebuilds the three products' levels to GDS
side by side, runs the whole sign-off at each level with the figures
recorded, then a release run of each level on the same layouts, and the
project's own checks on those layouts: scan shift, equivalence of every
level, the SRAM gating proofs against release 1.1 with the later functional
changes applied to it (`make equivalence-gating`), the SRAM clocking check
on the workload activity (`tests/sram_clocking.py`), the spare activity
check (`tests/spare_activity.py`), the read timing runs, the four-state
reset, the gate-level workload and back-pressure runs with the store and
bank checks bound to the netlists, flat timing, the pin file, the hand-off
SDC against the project's on the routed top, the static drop of both levels
summed per rail (`tests/drop_sum.py`), the SLVT share, the floorplan check
with the spares and decap, the slack check, and a metal-only trial change on
each level's routed layout (`make LEVEL-metal-start LEVEL-metal-trial`)
through sign-off's frozen check (`signoff/LEVEL_metal.toml`). `PRODUCTS`
picks some of `block`, `lanes1` and `grade1g2` (default all three). The
two-lane tops' sign-off runs take turns, since each takes about 23 GB. Run
`signoff-10`, all three products without release runs, took 2 h 9 min, with
the grade's top-level steps by hand beside it; run `signoff-12`, the grade
alone with release runs on built layouts, took 2 h 4 min (make signoff ended with 31 passed, 0 failed).
`make views`, `make BUILD=build/lanes1 LANES=1 views` and `make GRADE=1g2
views` then write the hand-off views of each, and `make block-sdc-check
BLOCK_SDC_WRITE=1` (with the same `BUILD`, `LANES` and `GRADE`) rewrites and
checks the stand-alone block SDC. `python3 flow/power_breakdown.py
build/signoff/LEVEL signoff/LEVEL.toml` splits a level's sign-off power by
group and by SRAM. Stages rerun when the content of their inputs changes.
Make `build/` a link to a folder outside the checkout before you start.

The project needs these tools on the machine: the sign-off command
`signoff`, Verilator, Python 3 with NumPy, `patch`, OpenROAD and KLayout
from the flow's installation, and the team's synthesis, layout, four-state
simulation and equivalence tools named in `tools/README.rst`. Only
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Closed and open

Closed:

- Release 1.7, the grade's top: a clock slew ECO stage on the routed top
  (`flow/top_eco.tcl`) brought the grade's worst clock pin from 60.399 to
  47.398 ps at TT, and `demap_1g2` and `antenna_1g2` gave SIGNOFF PASS with
  a release run of each and every own step of the grade passing (run
  `signoff-12`, `runs/signoff-12.rst`; run `signoff-11` before it had
  passed the slew but failed on the two open-list rows still in its commit,
  `runs/signoff-11.rst`). The stage's check stopped its first
  version, whose legaliser moved the wider buffer 215 um (271.6 ps). The
  block's and the derivative's tops come out of it unchanged byte for byte.
  The grade's hand-off SDC is written again on the new layout and passes the
  block SDC check at 6 of 6 mode and corner pairs.
- `noise_cut` also cuts with the next symbol start 4 and 12 cycles after the
  cut symbol's last transfer; copies with only those cuts fail on release
  1.6's RTL at both lane counts and pass on release 1.7's.
- `+test=reset_slot` also runs with the core reset 350 ps, 700 ps, 5 ns and
  11 ns after the SLOT write's acknowledge (`+reset_after_ack_ps`); release
  1.6's RTL fails at every distance in both simulators at all three
  products, and release 1.7's passes.
- Release 1.7: a transfer's L_N no longer comes from a later symbol. The
  top takes each transfer's L_N in the cycle after the tracker stage and
  carries it to the LLR unit, and the partition takes it at stage 5 and
  carries it to the update, so a start that cuts a symbol and loads the next
  symbol's default can't reach the cut symbol's transfers. The model case
  `noise_cut` (data symbols cut after segment 7 of visit 3 and of visit 1,
  defaults 0xE0 and 0) failed on release 1.6's RTL at two lanes, one lane
  and the grade and passes now, in both simulators.
- Release 1.7: a SLOT write pending in the register file when it first sees
  the core reset is dropped, and one made while it sees the reset is kept.
  The bench's directed run `+test=reset_slot` (SLOT = 45 behind a
  configuration transfer, `rst_core_n` low 7 ps after its acknowledge, then
  a symbol 0 and two pilots) failed on release 1.6's RTL and passes now, in
  both simulators at all three products; the specification's Slot counter
  section gives the rule with the synchronizer's edges.
- Release 1.7: release 1.5's counter clear lies in `rtl/`, `model/` and `tb/`
  for every product, the grade included, and the bench's reset, overflow and
  seq_error runs take their clear checks in every design file.
- The workload run and the gate-level runs hold LOOP_CYCLES to the
  schedule's 21 cycles (23 in the grade) besides the 32-cycle limit; a loop
  counter with `count[1]` stuck at 0 reads 3 and fails the bench.
- The estimate store's, write queue's and configuration banks' five
  assertions are back in the RTL, evaluated once `rst_n` has been low for 16
  edges, outside synthesis (the netlists are byte for byte the same). Each
  was seen failing on a hand mutant in both simulators, and random start
  states no longer fire them. The gate-level runs bind the same checks to
  the final netlists' registers (`tb/netlist_checks.sv`).
- The SRAM gating proofs compare against release 1.1 with release 1.7's
  four functional changes applied (`tests/equivalence/functional_changes.patch`);
  each proof fails with one change left out.
- Release 1.5's metal-only change, its patch and its make steps stay in the
  tree and run at `b9f9ea1`; CI and `make signoff` no longer call them.
- Every product laid out again from the same flow, with two flow fixes:
  buffers found on outputs are kept through repair (the grade's top had lost
  one on `llr_data[34]`), and the one-lane top keeps its committed pins.
  Hand-off SDC of all three products rewritten and checked (6 of 6 mode and
  corner pairs each), layout pictures redrawn.
- Documents: nine passages of the specification, interface and physical
  design guide that left a reader guessing or were false, the grid script's
  comment, and the rules above.
- SIGNOFF PASS with the figures recorded at `antenna`, `demap`,
  `antenna_1l`, `demap_1l` and `antenna_1g2` from one `make signoff
  RECORD=1` in a fresh clone, with every own step of the three products
  passing (run `signoff-10`, `runs/signoff-10.rst`).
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
  bench change is `eco/release-1.5.patch`, which make applied to a copy
  (`make release15-sources`, `release15-cases`, `release15-bench`, at
  `b9f9ea1`), while `rtl/`, `model/` and `tb/` stayed release 1.4's until
  release 1.7. The specification and interface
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

- The ECO stage's target (55 ps) rests on the flow's extraction, which read
  the grade's worst pin 2.6 ps above sign-off's and the block's 1.4 ps
  below it. A buffer that the stage resizes takes a decap cell's place, so
  each resize removes up to one DECAPx10 (about 1.2 um of row).

- The grade's bench and sign-off runs take clk_core at 0.8325 ns. The bench
  toggles the clock every half period rounded to the picosecond, so 0.833 ns
  runs at 834 ps, slower than the grade, and there a core reset driven 50 ps
  after a clk_reg edge falls on a clk_core falling edge, which Verilator
  misses: the SRAM wrapper's assertion then fails in `test=reset_core` with
  the 1.05 GHz RTL as well. At 834 ps Verilator passes the other 12 runs of
  the grade's RTL and the four-state simulator all 13. At 0.8325 ns the bench
  runs at 832 ps, faster than the grade, and no clk_reg drive can meet a
  clk_core edge there.
- A whole unattended `make signoff RECORD=1 RELEASE=1` of all three products
  of release 1.7 has not run. Run `signoff-10` had no release runs, because
  with them the two-lane tops' four sign-off runs, which go one after
  another for memory, would not have ended in the session (its first start
  with them was stopped after 24 minutes, and the run started again in the
  same build folder, where make found every built stage up to date, so its
  flows ran in that first start). The block's and the derivative's release
  runs ran by hand afterwards on the same layouts (`release17-01`), and the
  grade's run `signoff-12` started from its built layouts.
- Sign-off simulates a netlist that it writes from each mutated level, so
  the RTL assertions take no part in its mutant draws, and the survivors
  that they catch in the project's bench (the write queue's `take` and
  count bits, the store's `next_valid`) still count as survivors there.
- The directed run `+test=reset_slot` runs with the core reset 7, 350, 700,
  5,000 and 11,000 ps after the SLOT write's acknowledge (release 1.6's RTL
  fails at all five, and at 15 ns it passed), not at every phase of clk_core
  against clk_reg, and it checks STATUS[3:0] but not STATUS[5], which reads
  1 after the sequence in both RTLs because the restarted symbol is cut. `noise_cut` checks carrier 0 at distances of 1,
  4 and 12 cycles, not every distance from 1 to 16.
- LOOP_CYCLES reports the largest count of the four partitions, so a fault
  in one copy's loop counter alone would not show; on the chip the copies
  are one hardened block. The 21 cycles of the 1.05 GHz schedule are
  written into the bench and `tests/gate_bench.py`; only the grade's 2 come
  from the package.
- `tests/run_bench.sh` names `BENCH PASS` as the detail of a run that failed
  only on a four-state assertion (the verdict is still FAIL), and
  `tests/gate_bench.py` can name a wrong detail line for `seq_error`.
- The integration guide's scan chain table, power and drop tables and the
  grade's power split are release 1.4's and 1.6's figures (runs
  `signoff-07` and `signoff-09`, named there); release 1.7's are in this
  README and `runs/signoff-10.rst` and `runs/signoff-12.rst`.
- The grade's partition scan inputs take 540 ps of budget because the top's
  wire from its west scan pins to the south-west copy's column-side pins
  takes 124 ps; only flat timing sees the two together.
- The trial's named paths into the station from the core reset (review G2)
  had over 60 ps at the trial's top; the grade keeps the reset one register
  from a synchronizer anyway.
- SEQ_ERRORS and DROPS read the old count until the clear reaches the
  register side (no mask). The bench's timing sweep measured 18 clk_reg
  cycles against the derived 24. The model has no drop counter, so DROPS
  is checked by the bench's own tests only.
- Sign-off has no view of the decap cells, so their capacitance and leakage
  are simulated figures, and supply droop is not simulated. The decap holds
  about 6% of the charge need in each partition and 37% (two lanes) and 60%
  (one lane) in the tops (decap of run `signoff-10` against the need of run
  `spare-plan-01`).
- The decap share is 90% of the free sites that can take a decap cell, as
  the insertion counts them. Partial fills leave slivers narrower than the
  smallest decap, so the sites left for fill are mostly those slivers.
- The decap cells carry M1 obstructions, and two decap placements that
  differed only at region edges moved the two-lane top's flow slack by
  14 ps (run `spares-01`).
- 388 registers of the two-lane partition, 132 of the one-lane one and 310
  of the grade's lie outside every region, in SRAM halos and margins under
  2 um; they are within 45.0, 38.0 and 43.5 um of a cluster (runs
  `signoff-10` and `signoff-12`).
- The tops' global routes end with 3 (two lanes), 18 (one lane) and 31
  (grade) gcell edges over the detailed router's share, with free tracks
  left, and detailed routing ends with 0 violations (run `signoff-10`).
- The proof that an SRAM's read data after a cycle without enable never
  matters stays undecided (`runs/equivalence-gating-01.rst`). The read
  timing assertions live in a patch that `make read-timing` applies to a
  copy of the RTL, since they fire in sign-off's gate-level runs before the
  reset has come through. No bench run raises `scan_en`, so the shift half
  of the gate assertion is never exercised in simulation.
- At one lane the gating proof compares against release 1.1 with the
  one-lane store applied, since no release 1.1 has seven SRAMs. At both
  lane counts the reference also takes release 1.7's four functional
  changes (`tests/equivalence/functional_changes.patch`), so at the top the
  two sides differ in little but the SRAM wrappers.
- The partition's control mutant score is 15 of 20 at two lanes and in the
  grade and 16 of 20 at one lane, one and two above the 70% bar, with the
  survivors listed in `tb/README.rst`.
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
