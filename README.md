# Adrift-DEMAP

Adrift-DEMAP is the uplink demapper of a high-speed-rail FR2 radio unit. It
takes frequency-domain samples of four receive chains, tracks each chain's
channel on every subcarrier with a decision-directed Kalman-style update,
combines the chains, slices QPSK to 256-QAM and sends eight max-log LLRs per
resource element to the fronthaul framer. It is built in the ASAP7 kit at
1.05 GHz as one top level (`demap`) that places four copies of a hardened
antenna partition (`antenna`, 13 SRAMs each) around a central column with the
top's own logic and its 4 SRAMs.

![Routed top level](doc/demap_layout.png)

The picture is drawn by `flow/picture.tcl` from the routed top of run `demap-signoff-02`.

**Status: not signed off.** The antenna partition gives SIGNOFF PASS. The top
level fails sign-off on static IR drop and on port buffers, both listed in
`signoff/pending`. Figures come from the runs named in the table, built from
commit `1b0ed51`, except that the top's clock tree stage has since been
changed to keep its input port buffers and has not had a whole sign-off run.
RTL freeze is declared at commit `4ca00f7`. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2 REs per cycle | 2.00 | bench `+case=workload` on the RTL |
| sample-in to LLR-out | at most 40 cycles | 28 | bench `+case=workload` on the RTL |
| decision loop | at most 32 cycles | 21 (LOOP_CYCLES) | bench `+case=workload` on the RTL |
| clk_core setup, SS with 5% OCV | non-negative slack | +21.2 ps antenna, +33.9 ps top | `runs/antenna-signoff-02.rst`, `runs/demap-signoff-02.rst` |
| hold, all corners | non-negative slack | +10.1 ps antenna, +5.5 ps top (FF) | same runs |
| flat timing across both levels | non-negative | +21.0 ps setup, +3.0 ps hold (sample bus at FF), on the layouts before `demap-signoff-02` | `runs/flat-timing-01.rst` |
| partition utilization | 62% at start | 61.7% | `runs/antenna-place-02.rst` |
| channels between partitions | at most 12 um | 10.8 um | `runs/demap-place-03.rst` |
| outline | about 1.2:1, long side south | 452.3 x 376.9 um | `runs/demap-place-03.rst` |
| SLVT share | at most 32% per level | 13.5% antenna, 10.0% top at synthesis; 9.7% top after routing | `build/LEVEL/synth_report.txt`, `runs/demap-signoff-01.rst` |
| static IR drop | 0.5% partition, 2.5% top | 0.29% antenna; 5.93% VDD and 3.98% VSS top (open) | same runs |
| sign-off | SIGNOFF PASS at both levels | antenna PASS (27 checks); top FAIL on ir and electrical (27 passed) | same runs |

The bench figures were measured on the RTL and by the sign-off command's
gate simulation on the netlists; the testbench itself was not rerun on the
final netlists for this table. The SRAM has only a typical timing view, so
every slack that crosses an SRAM rests on that view with a 10% derate and is
an estimate. Cell counts at the first synthesis are in `runs/synth-01.rst`
(`LANES = 2`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demap_pkg.sv` holds the sizes, bus layouts and fixed distances between the levels |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` and `rtl/demap_tables_pkg.sv` |
| `tb/` | self-checking top-level testbench (`tb/README.rst` lists the runs) |
| `tests/` | generated cases, the bench script, CI steps, scan shift, four-state reset, equivalence and slack checks |
| `constraints/` | SDC by level; each file serves both modes (func, shift) |
| `flow/` | layout stages as OpenROAD Tcl, with Python for the floorplan and pins |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration per level, the locked limits and the open list (`signoff/pending`) |
| `doc/` | specification, interface, physical design guide, bus plan and design review |
| `runs/` | the runs table, the sign-off record and a short record of each run that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It checks that the model regenerates its cases byte for byte, runs the 12
bench runs in both simulators and a four-state reset run, runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
takes both levels from synthesis through routing to GDS, runs sign-off's
early checks and the floorplan check on each placed level, proves the
partition's synthesized and routed netlists equal to the RTL, shifts through
every scan chain of both routed levels, times both levels flat, and fails on
negative slack or router violations that `signoff/pending` does not list. It
ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off at
each level and the project's own checks. It takes about an hour and most of
the machine's memory, so it is not part of CI. Stages rerun when the content
of their inputs changes. Make `build/` a link to a folder outside the
checkout before you start.

The project needs these tools on the machine: the sign-off command
`signoff`, Verilator, Python 3 with NumPy, OpenROAD and KLayout from the
flow's installation, and the team's synthesis, layout, four-state simulation
and equivalence tools named in `tools/README.rst`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Closed and open

Closed:

- Specification, interface and review table, with every review finding and
  its covering run.
- Bit-exact reference model and its generated cases.
- RTL of every unit at full size (`LANES = 2`), and the testbench with 12 runs
  passing in both simulators, coverage and mutants at both levels.
- Both levels synthesized, placed on the designed floorplan, routed and
  merged to GDS; the partition's abstract (LEF and one Liberty view per
  corner) written from the routed partition.
- Sign-off of the antenna partition in both modes (SIGNOFF PASS).
- The project's own checks: scan shift through every chain of both levels,
  four-state reset simulation, equivalence of the partition's netlists, flat
  timing across both levels, and the floorplan check.

Open (each with its figure in `signoff/pending` or in the runs):

- Static IR drop at the top (5.93% VDD, 3.98% VSS against 2.5%). The grid
  needs more M9 straps and bumps over the partitions.
- Port buffers on 15 top inputs; the fix in the clock tree stage awaits a
  whole sign-off run.
- Flat timing has not been repeated on the layout of `demap-signoff-02`.
- The testbench has not been run on the final netlists outside sign-off's gate
  simulation, so the latency and throughput figures are RTL figures.
- A one-lane build (`LANES = 1`) is not implemented.
- The SRAM has only a typical timing view, so slack through it is an
  estimate.
