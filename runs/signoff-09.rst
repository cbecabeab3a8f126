signoff-09: the 1.2 GHz grade, one whole run from an empty build
===================================================================

``make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2`` ran in a fresh clone of
commit ``5c97392``, beside the locked limits and the locked bench, with an
empty build folder. It built the grade's two levels (``build/grade1g2``), ran
the sign-off command at each with the figures recorded and a release run of
each on the same layouts, and the project's own checks on those layouts. It
ended after 1 h 34 min with ``31 passed, 0 failed``. The 1.05 GHz products
were not part of this run; their last whole run is ``signoff-08``, and CI checks their
netlists against that run's hashes.

A first start of this run, beside a CI run, filled the disk: the partition's
release run and several CI steps failed on ``No space left on device``. It was
stopped, old build folders were removed, and this run started again from an
empty build.

Verdicts
--------

Recorded runs::

  SIGNOFF PASS antenna_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demap_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release runs (``signoff run --release``, same layouts, not recorded)::

  SIGNOFF PASS antenna_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS demap_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

=========================  ============  ============
Figure                     antenna_1g2   demap_1g2
=========================  ============  ============
setup, SS (ps)             +13.2         +28.1
hold, worst corner (ps)    +8.7          +16.6
static drop VDD, VSS (%)   0.42, 0.34    1.29, 1.18
power, TT workload (mW)    94.72         443.88
power goal (mW)            100           465
mutants, all and control   27/30, 14/20  29/30, 20/20
synthesized cells          34,522        66,030
SLVT, final netlist (%)    13.4          12.9
=========================  ============  ============

The static drop of both levels added per rail (``tests/drop_sum.py``)::

  PASS VDD: partition 0.42% + top 1.29% = 1.71% of 3.0%
  PASS VSS: partition 0.34% + top 1.18% = 1.52% of 3.0%

Own steps
---------

Every step of the chain passed (``build/grade1g2/signoff/logs/results.txt``,
31 lines):

==========================================  ======
Step                                        Result
==========================================  ======
flow to GDS and abstract, partition; top    passed
floorplan check with spares and chains      passed, both levels
scan shift through every chain              passed, both levels
equivalence of both netlists to the RTL     passed, both levels
sign-off, recorded                          SIGNOFF PASS, both levels
release run on the same layouts             SIGNOFF PASS, both levels
static drop summed per rail                 passed
SRAM clocking at the workload               passed, both levels
spare activity at the workload              passed, both levels
metal-only trial and frozen check           passed, both levels
four-state reset, RTL and netlists          passed
gate-level workload and back-pressure       passed
flat timing, both modes and corners         passed
pin file against ``doc/pins.txt``           passed
block SDC check, six mode and corner pairs  passed
SLVT share of the final netlists            passed, both levels
slack and router violations                 passed
==========================================  ======

Flat timing across both levels at 0.833 ns, in both modes at both corners
(``make GRADE=1g2 flat-timing``)::

  timing: func, ss
  all paths, setup 22.8 ps, hold 18.1 ps
  timing: func, ff
  all paths, setup 163.3 ps, hold 4.6 ps
  timing: shift, ss
  all paths, setup 6048.8 ps, hold 18.1 ps
  timing: shift, ff
  all paths, setup 6510.8 ps, hold 8.7 ps
  40 passed, 0 failed

The gate-level workload and back-pressure runs on both final netlists
(``tests/gate_bench.py``) measured::

  DELAYS zero delay: no SDF, 239 specify blocks in the cell models switched off (-nospecify), no other delay in the netlists and models; flops and SRAMs update at clock edges
  FIGURE res_per_cycle 2.0000
  FIGURE latency_cycles 28
  FIGURE loop_cycles 23
  RUN PASS +case=workload on the netlists (31 s)
  RUN PASS +case=overflow on the netlists (67 s)
  8 passed, 0 failed

The workload's pilot symbol followed directly by a data symbol of the same
carriers (review G1) and the core reset sweep (review G2) ran on both final
netlists in sign-off's gate-level runs (``gatesim``, 24 of 24 at the top).
The synthesized and routed netlists of both levels are those of the closing
rounds' last build (``runs/grade-close-01.rst``), byte for byte.
