demap-1l-floorplan-01: the one-lane derivative's floorplan
==========================================================

The derivative ``demap_1l`` is the one-lane build as a product of its own.
Its partition holds seven SRAMs (16.72 x 84 um, 267 pins on one edge), and
its top keeps the four LLR buffer SRAMs. The rules are the two-lane block's:
partitions at 62% utilization, an outline of about 1.2:1 with the long side
south, channels between partitions of at most 12 um, the four partitions
around the central column with the east pair mirrored. All runs are
``make BUILD=build/lanes1 LANES=1 ...`` on cores 4 to 7 with four threads.

Partition
---------

Columns of two would give a partition of about 100 x 177 um and a die of
0.69:1, so the SRAMs stand in one row along the north edge, with the logic
between the row and the sample pins at the south-east corner. Neighbours
face across a shared pin channel sized like the two-lane channels (two
SRAMs over their 88 um height at 30% density: 8.424 um). Seven is odd, so
one SRAM faces a channel of its own. Two places were weighed for it:

* At the east end, facing east, its channel would also be the only way from
  the 233 column-facing pins (mf, dec, ctl and the rest, 111 um of the
  116.6 um east edge) down to the logic. Its 267 pin wires and those pins
  would share 4.6 um, so this was not built.
* At the west end, facing west, its half-width channel (4.212 um) lies
  against the outer edge, and the row's last SRAM turns its back to the east
  edge. The column-facing pins then reach the logic on M5 over that SRAM,
  which blocks M1 to M4 only. This was built.

``flow/floorplan.py --arrangement row`` sizes the height for the utilization
over the free core:

=======================================  ======================
Figure                                   Value
=======================================  ======================
scan netlist cell area                   3,281.5 um2
SRAM area with halos                     11,712.8 um2
SRAM channel, pin edge to pin edge       8.424 um
west channel                             4.212 um
die                                      151.200 x 116.640 um
logic strip under the row                25.0 um
utilization                              61.3%
=======================================  ======================

The floorplan check passes on the placed partition (61.5% with repair
buffers apart, one row, even SRAMs R0 and odd ones MY, halos, pin sides and
order, layers).

The first routed run placed at 0.0 ps but ended at -31.2 ps setup. The
tree builder had chosen RVT buffers here (SLVT in the two-lane partition),
so the registers sat 340 ps from the clock pin instead of about 230. Every
input budget counts from the mean register arrival, and the lane gate's
enable, clocked near the root, then missed setup from ``rst_n``::

  570.00  895.40 v input external delay
    3.56  989.68 ^ u_lane_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
  -31.19   slack (VIOLATED)

The one-lane partition now builds its tree from SLVT buffers
(``CTS_BUFFERS``): latency 201 to 213 ps, final +19.3 ps setup. The same list
at two lanes shortened that tree by 20 ps and cost the top's paths into the
partition 10 ps, so the two-lane partition keeps the builder's choice.

Top
---

Two one-row partitions side by side with a column are wider than 1.2 times
two partition rows, so the die takes its ratio from a taller south strip,
and the channels between the partition rows stay at 10.8 um. The column is
sized over the taller core, which narrows it, and the two are iterated until
they agree. A first version of ``flow/top_floorplan.py`` sized the column on
the short die and then grew the strip, which gave an 80 um column and
384.9 x 320.8 um (123,470 um2, over the 120,000 um2 goal). The column is
sized at 55% rather than the two-lane 60%, because the two-lane top's first
placement at 60% overflowed the router in its south strip. Four SRAMs
stacked on the column's axis would not fit its 310 um, so they stand in two
columns of two whose pin edges face a 10.098 um channel on the axis, half at
the south end of the partition rows and half at the north end, with the
combiner between.

=======================================  ======================
Figure                                   Value
=======================================  ======================
die                                      374.544 x 312.120 um (116,901 um2)
ratio                                    1.200:1, long side south
column                                   69.672 um, 55.0% at the floorplan
channels between partition rows          10.800 um
south strip                              66.960 um
LLR station region                       259.1 to 336.8 um, 290 registers
bumps                                    152
=======================================  ======================

The pins follow the two-lane order from the west corner. Chains 1 and 3
start under their north partitions' sample pins, chains 0 and 2 just west of
them, and the tag and LLR pins follow chain 3. The south row runs from 87.5
to 332.7 um, so the last LLR pin stands 110.6 um east of the east
partitions' west edge and 41.8 um inside the die. The west pins are centred
on the channel between the west partitions (184.0 to 194.0 um). The pin
stage writes ``pins.txt``, which must equal ``flow/top_pins_1l.txt``.

The floorplan check passes on the placed top (column 55.7%, 1.200:1,
orientations, SRAMs inside the column, halos, both pin rows in order, the pin
file, channels 10.8 um, south strip 66.96 um for the ratio, layers).

Global route
------------

``make BUILD=build/lanes1 LANES=1 demap-groute`` on the first placement
(before the held-part change of ``synth-lanes1-02``) ended with no gcell
edge over capacity. On the placement after that change the same stage
reports two edges at 105% of the detailed router's share, one on M2 and one
on M3, at (153.9, 181.3) um, where the column meets the north-east corner
of ``u_ant0`` below the west channel::

  Total          7242989        842388           11.63%             1 /  1 /  2

Both edges still have free tracks, and the back end's own global route and
detailed route of that placement end with 0 violations. The two edges are
listed here as found, not as met.

Results of the flow
-------------------

==================================  ==============  ==============
Level                               antenna (1L)    demap (1L)
==================================  ==============  ==============
placed setup WNS, ideal clocks      0.0 ps          0.0 ps
final setup, ss                     +18.8 ps        +26.2 ps
final hold, ff                      +7.5 ps         +14.7 ps
detailed route violations           0 (3 markers)   0
==================================  ==============  ==============

The three markers are the SRAM-to-SRAM spacing of the back-to-back pairs'
M4 obstructions, as in the two-lane partition. The sign-off figures of these
levels are in the record of the sign-off run.
