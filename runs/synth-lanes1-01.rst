synth-lanes1-01: first synthesis of both levels at one lane
==========================================================

The design review found that the one-lane build, which the requirements
accept (one RE per cycle, two carriers), was not implemented. The package now
takes the lane count from the define ``DEMAP_LANES`` (2 without it), and
``make LANES=1`` passes it to the model, the bench and synthesis. Both levels
were synthesized at one lane with
``make BUILD=build/lanes1 LANES=1 THREADS=2 CPUS=8-9 antenna-synth demap-synth``,
at the slow corner with RVT, LVT and SLVT cells, before any scan swap. The
first leakage price (0.04) kept SLVT under 32% at both levels, and
``synth.sum`` stamps ``LANES=1``.

=========  =========  ========  ======  =====  =====  ==========  ==========
level      LANES      cells     area    flops  SRAMs  SLVT (%)    est. slack
=========  =========  ========  ======  =====  =====  ==========  ==========
antenna    1          20,568    3,012   4,623  13     10.0        8 ps
antenna    2          31,568    4,580   6,833  13     13.5        6 ps
demap      1          44,624    6,499   9,651  4      7.3         4 ps
demap      2          63,699    9,347   12,925 4      10.0        5 ps
=========  =========  ========  ======  =====  =====  ==========  ==========

Cells are standard cells without the SRAMs, and area is their area in um2.
The slack is synthesis's own layout estimate (FLOW-040) against the 952 ps
clock. The ``LANES = 2`` rows come from the same RTL in ``build/lanes2``. At
one lane the partition has 65% of its two-lane cells and the top 70%. The
partition keeps its 13 SRAMs, but only the first seven hold words (1,584), so
six are never enabled. Dropping them needs a store size taken from the lane
count and a new floorplan, which this run does not do.

The bench passed all 12 runs in Verilator and in the four-state simulator at
both lane counts (``LANES=1 tests/run_bench.sh both`` with the one-lane cases
of ``make cases LANES=1``, and ``tests/run_bench.sh both`` in
``build/tb-lanes2``). The one-lane workload gave ``res_per_cycle`` 1.0000,
``latency_cycles`` 28 and ``loop_cycles`` 21. The one-lane overflow run cut
four symbols, each with 2,048 transfers stored. ``make model-check`` passed, so
the two-lane cases regenerate byte for byte.

The two-lane netlists from the changed RTL (``build/lanes2``) are byte for
byte those of ``build/antenna`` and ``build/demap``, which were synthesized
from the RTL freeze (4ca00f7). Both were also proved against the frozen RTL,
on cores 8 and 9:

.. code-block:: text

   EQUIVALENCE_CPUS=8-9 EQUIVALENCE_THREADS=2 tests/equivalence.sh antenna \
       --rtl-rev 4ca00f7 build/lanes2/antenna/lanes2_antenna.v
   PASS  antenna lanes2_antenna (12 s, exit 0): Verdict: EQUIVALENT (exit 0), 13 boxes
   EQUIVALENCE_CPUS=8-9 EQUIVALENCE_THREADS=2 tests/equivalence.sh demap \
       --rtl-rev 4ca00f7 build/lanes2/demap/lanes2_demap.v
   PASS  demap lanes2_demap (521 s, exit 0): Verdict: EQUIVALENT (exit 0), 8 boxes

The netlists are copies of ``build/lanes2/<level>/synth.v``, renamed so that
the proofs write their own folders under ``build/checks``. The demap proof
has the partition as a black box.

Not checked: the one-lane netlists were not proved against their RTL (only
synthesis's own self-check, PROOF-001), nor placed, routed or signed off, and
their timing is only the synthesis estimate. There is no one-lane gate-level,
four-state reset (``tests/reset_4state.py``), scan, coverage or mutant run.
The one-lane cases are the two-lane cases with carriers 2 and 3 gone, so each
case uses two of its four modulations, and ``make model-check`` regenerates
only the two-lane cases.
