synth-lanes1-02: first synthesis with the seven-SRAM store
==========================================================

The estimate store now takes its SRAM count from the lane count
(``STORE_MACROS`` in ``demap_pkg``): 13 at two lanes and 7 at one, where
1,584 words are used. The read selection keeps one group per pin channel of
the cluster (``STORE_CHANNEL``: four SRAMs at two lanes, two at one) and the
last SRAM on its own. Both lane counts were synthesized from the same RTL with
``make antenna-synth demap-synth`` and
``make BUILD=build/lanes1 LANES=1 antenna-synth demap-synth``.

=========  =====  ========  ======  ======  =====  ========
level      LANES  cells     area    flops   SRAMs  SLVT (%)
=========  =====  ========  ======  ======  =====  ========
antenna    1      20,106    2,944   4,599   7      9.7
antenna    2      31,044    4,550   6,833   13     12.7
demap      1      44,363    6,480   9,651   4      6.4
demap      2      62,535    9,256   12,929  4      8.9
=========  =====  ========  ======  ======  =====  ========

Cells and area are standard cells without the SRAMs, in um2. The first
leakage price kept SLVT under 32% at every level. The one-lane partition has
462 fewer cells than with 13 SRAMs (``synth-lanes1-01``, 20,568), and its
SRAM area falls from 17,887 to 9,632 um2. The locked cell limits (42,000 and
90,000) are twice the one-lane figures of the first run.

The two-lane netlists of both levels are byte for byte those of release
1.2 (``cmp`` against the netlists of run ``signoff-05``), so no equivalence
proof of them was needed.

Later change
------------

The sign-off mutant check of ``antenna_1l`` could not start: its bench,
with no mutant on, failed at the first estimate read of the second symbol
(``got ... data 0``). That check reads the RTL with its own front end, and
comparing the partition as that front end reads it with the RTL, copy beside
copy in the bench, showed that the write of the held parts
(``even_half[PART_W * int'(update_part) +: PART_W]``) kept only part 0 at
one lane. Simulation and synthesis write all three, and the gate-level runs
of the same sign-off run passed. The three parts are now written in a loop
with a constant slice each. The one-lane partition then has 20,137 cells
(2,946 um2, SLVT 9.0%), and the front end's copy matches the RTL in all nine
case runs.

The loop first served both lane counts. The two-lane netlist stayed byte for
byte release 1.2's, but the two-lane partition's mutant draw, taken from the
RTL, changed with the text: it drew the loop's part compare stuck at 1, which
rewrites the held part at the push, after the push has taken it, and so
changes no pin. With that survivor the control score fell to 13 of 20, under
the 70% bar. The loop is therefore the one-lane branch only, and the two-lane
branch is release 1.2's statement, which needs no such change. Both
netlists are byte for byte as before.
