Physical design
===============

The antenna partition is hardened once and placed four times in the top
level. This guide explains how its outline, SRAM cluster, pins and port
budgets are derived, and how you run the flow that builds them. The tools that
run each step are listed in ``tools/README.rst``.

Running the flow
----------------

Each level is built by make, one stage at a time, into ``build/antenna`` or
``build/demap``. A stage saves a database and a DEF, and runs again only when
the content of one of its inputs or settings changes. Every stage keeps a
stamp file (``STAGE.sum``) with the checksums of its inputs, and that file is
rewritten only when a checksum differs, so a new date alone never restarts
the flow.

====================  ===========================================  ========================
Target                Step                                         Result
====================  ===========================================  ========================
``LEVEL-synth``       synthesis at the slow corner                 ``synth.v``
``LEVEL-floorplan``   outline, rows and tracks                     ``1_floorplan.odb``
``LEVEL-macros``      SRAM placement                               ``2_macros.odb``
``LEVEL-pins``        pin placement                                ``3_pins.odb``
``LEVEL-scan``        scan flop swap                               ``4_scan.odb``
``LEVEL-grid``        taps and power grid                          ``5_grid.odb``
``LEVEL-place``       global placement, repair and placed timing   ``6_place.odb``, picture
``antenna-groute``    global route and its timing                  ``7_groute.odb``
``antenna-stitch``    scan chains                                  ``7_stitch.odb``, ``scan_chains.txt``
``antenna-cts``       clock tree, port buffers and repair          ``8_cts.odb``
``antenna-route``     global and detailed route, repair            ``9_route.odb``
``antenna-finish``    fill, final timing and the merged GDS        ``final.def``, ``final.gds``
``antenna-abstract``  LEF and Liberty views for the top level      ``abstract/``
``LEVEL-early``       constraint check on the synthesized netlist  sign-off report
``metal-start``       each level's start of a metal-only change    ``metal_start/``
``demap-release15``   release 1.5's change, at commit ``b9f9ea1``  ``demap_r15/final.def``, GDS
====================  ===========================================  ========================

``LEVEL`` is ``antenna`` or ``demap``. The stage logs print their main
figures on lines that start with ``report:``, and make repeats them. Runs use
four threads pinned to cores 0 to 3 (``THREADS`` and ``CPUS``).
``make antenna-finish antenna-abstract`` takes the partition from synthesis
to its GDS and views in about two minutes. ``antenna-groute`` is a check of
the placement alone, and the back end starts again from ``6_place.odb``.

Synthesis
---------

Synthesis reads the slow corner (SS, 0.63 V, 100 C) in RVT, LVT and SLVT,
with the SRAM view last. Registers are kept as the RTL writes them, with the
stored polarity of their source, and the clock gates of the ``clock_gate``
wrapper stay as instantiated. The top level reads ``antenna`` as a black
box.

The following cells are never used by synthesis:

============================  ==============================================
Cells                         Reason
============================  ==============================================
``DFFHQx4``, ``DFFLQx4``      no scan twin with the same output
``DFFLQN*``, ``DFFASRHQN*``   low-phase and set/reset flops, no scan twin
``DHL*``, ``DLL*``            latches
``*x1p*``, ``*xp*``           fractional drives, which crowd the pins
``SDF*``, ``ICG*``            added only by the scan swap and the RTL
============================  ==============================================

SLVT may make up at most 32% of the cells of a level. Synthesis prices the
leakiest threshold above the others, and the flow tries rising prices until
the netlist meets that share. ``synth_report.txt`` gives the cell count,
area, flop count and the share of each threshold.

Antenna floorplan
-----------------

SRAM cluster
~~~~~~~~~~~~

The 13 SRAMs (16.72 x 84 um, pins on one edge on M4) form one cluster on
the west side of the partition. They stand in upright columns of two.
Columns alternate between mirrored (pins east) and upright (pins west), so
that each pin edge faces another across a shared channel, and the columns
between two channels stand back to back.

======================  ===========  ==============================================
Column                  Facing       Channel
======================  ===========  ==============================================
0                       east         1
1, 2                    west, east   1, 2
3, 4                    west, east   2, 3
5, 6                    west, east   3, then the logic
======================  ===========  ==============================================

Column 6 holds one SRAM, and the free slot above it joins the logic area.
The two SRAMs of a column stand 84.24 um apart, so that
both sit on the 2.16 um grid on which rows and M4 tracks meet and every SRAM
pin lies on an M4 track. The cluster then ends 176.2 um from the west edge
and 174.6 um from the south edge.

SRAM channels
~~~~~~~~~~~~~

The SRAM interface of the RTL is shared by all 13 SRAMs. They take one write
word, one row address and one write enable from the write queue and the read
address register, and their read outputs meet in a 13 to 1 AND-OR mux ahead
of the one read capture register. The registers of this interface therefore
sit with the datapath, and a channel holds what belongs to each SRAM: the
hold buffers of its inputs and the first level of the read mux. Each input
needs about five buffers of hold at every corner, and the floorplan script
counts the input pins and the mux cells in ``synth.v``.

=====================================  ===========  ====================
Item                                   Per SRAM     Setting
=====================================  ===========  ====================
inputs (write data, row, enables)      138
hold buffers (BUFx2, 0.0729 um2)       50.3 um2     ``SRAM_HOLD_BUFFERS``
first read mux level                   7.4 um2
=====================================  ===========  ====================

Four SRAMs face a channel, so its rows must hold 231 um2 over the core
height of 174.96 um. At a density of 30% (``CHANNEL_DENSITY``) that needs
4.4 um of rows, and with the two 2 um halos the channel is 8.424 um from pin
edge to pin edge. The density is kept low because the placer also fills the
channel rows with fan-out buffers and datapath cells before the hold buffers
exist. Each SRAM has 267 pins on M4 at a pitch of 0.288 um. The SRAMs block
M1 to M4 only, so wires leave the pins on M4 and climb to M5 and M6 over
the macros.

Outline
~~~~~~~

The core height is set by the SRAM columns (177.12 um die height with a
1.08 um margin). The width follows from the utilization of 62%, taken as
the standard-cell area of the scan netlist over the core area less the
SRAMs and their halos:

.. math::

   W_{core} = \frac{A_{scan} / 0.62 + A_{SRAM+halo}}{H_{core}}

Here ``A_scan`` is the synthesized cell area with every flop counted as its
scan twin, and ``A_SRAM+halo`` is the union of the SRAM outlines grown by
their halos (21,515 um2). The width is rounded up to 0.432 um.
``flow/floorplan.py`` computes the channels and the outline from ``synth.v``
and writes ``floorplan.txt``. The logic strip east of the cluster is what
the width leaves after the channels. It holds the lane datapath, between the
sample pins at its south end and the east edge that faces the top's column,
together with the free slot above column 6.

=======================================  ====================
Figure                                   Value
=======================================  ====================
scan netlist cell area                   5,083.0 um2
SRAM channel                             8.424 um
SRAM cluster, west core edge to halo     146.484 um
logic strip                              23.724 um
die                                      172.368 x 177.120 um
utilization                              61.5%
=======================================  ====================

Because the channels and the strip share one width, a narrower channel only
widens the strip, and the die stays the same. The utilization falls 0.5
points short of 62% from the rounding of the width.

Global route
~~~~~~~~~~~~

``antenna-groute`` routes the placed partition on M2 to M6 (clock on M4 to
M6), with 25% of every layer kept for the detailed router, and writes
``groute_congestion.rpt``. The route still has 51 gcell edges one track over
that capacity, 40 of them on M6 just inside the SRAM pin edges. Synthesis
builds the read mux from AO332 cells that take outputs from SRAMs in
different channels, and M6 is the only horizontal layer over the macros, so
those wires crowd there. The reserve is not used up at any of these edges.

Pins
~~~~

The sample pins (``smp_i``, then ``smp_q``, bit 0 first) lie on the south
edge on M5 and end 4 um from the east corner, below the lane datapath. All
other pins lie on the east edge on M4, the edge that faces the top's column
(the east copies are mirrored). From south to north the order is ``mf``,
``dec``, ``ctl``, ``rst_n``, ``clk_core``, ``cfg``, ``loop_cycles``,
``scan_en``, ``scan_in`` and ``scan_out``, at a pitch of 0.48 um.

Power grid
~~~~~~~~~~

The partition is fed over its M6 straps, and its share of the static drop
is 0.5% of the supply. M1 and M2 follow the rows, M5 straps (0.12 um) run
north over the logic and the channels, and M6 straps (0.288 um every 5.4 um)
run east over the whole partition.

The supply pins are pieces of the M6 straps, 2.16 um long and every 10.8 um
about the partition's middle, where the top's M7 pairs cross them (495 VDD
and 505 VSS pieces). The drop analysis at the top feeds each pin shape's
share of the partition's current in at the middle of that shape, so whole
straps as pins would take the partition's current in on one line down its
middle. The pieces are symmetric about the middle, so the mirrored copies
land on them as well.

==============  ===========  ===============  ==================================
Layer           Width (um)   Pitch (um)       Cover
==============  ===========  ===============  ==================================
M1, M2          0.018        rows             every row
M5, core        0.12         2.4 to 2.88      logic, channels and margins
M5, SRAM        0.12         same as core     7 pairs over each SRAM, centred
M6              0.288        5.4              whole partition, pin pieces
==============  ===========  ===============  ==================================

Most of the drop lies in the rails between two M2 to M5 via stacks, and in
those stacks. A channel row is only 4.5 um long and is fed by the M5 straps
that cross it. With one strap at one end of a channel, as in the first
routed run, the far cells of its rows dropped 0.89%. ``flow/grid.tcl``
therefore picks the M5 pitch and offset from the SRAM positions, so that a
VDD and a VSS strap stand near both ends of every channel and near the west
edge of the logic, and reports the longest rail run from a strap (1.26 um
at a pitch of 2.472 um). The SRAM straps use the same pitch, centred so
that every pair lands on the full length of the M4 rails. The SRAMs draw
about four fifths of the partition's power. The routed partition drops
0.25% on VDD and 0.29% on VSS, at a clock buffer in the westmost channel.
When the SRAMs or the channels move, the grid stage finds a new pitch on its
next run, and you should check that its longest rail run stays near 1.3 um.

Signals are routed on M2 to M6, and the M5 straps block about 15% of the
M5 tracks.

Scan
~~~~

Every flop is swapped for the scan flop of the same drive and threshold
after the floorplan (``DFFHQNx1`` to ``SDFHx1`` and so on). Until the
chains are stitched after placement, each scan input takes the flop's own
data net, and the scan enable reaches every flop through the buffer tree
that placement repair builds.

Placement
~~~~~~~~~

Global placement is timing and routability driven at a density of 0.72.
Slew repair follows, then legalization, and setup repair works on the legal
places before a second legalization. Global placement leaves about 450 cells
on the SRAMs and their halos, and legalizing them after setup repair moved
them up to 19 um and cost a predictor path across the cluster 65 ps
(``runs/antenna-place-05.rst``). The stage reports setup with ideal clocks,
which the project's slack check holds at zero or better.

Back end
~~~~~~~~

The back end runs on both the slow and the fast corner, and from the clock
tree on it reads the constraints again on each new tree or wire estimate,
because the port budgets count from the tree's mean arrival. ``scan_en`` is
left free, so that the shift paths also get hold repair.

=============  ==============================================================
Stage          What it does
=============  ==============================================================
``7_stitch``   orders the scan flops in a serpentine over bands of 20 rows,
               cuts the order into 8 chains, and writes ``scan_chains.txt``
``8_cts``      builds one tree over the registers and the SRAMs, buffers the
               inputs that reach logic, and repairs setup and hold
``9_route``    global route, repair on its wires, detailed route, and timing
               on extracted wires
``10_finish``  fill cells, a last route check, final timing, ``final.def``
=============  ==============================================================

The clock tree aims at a skew of ``CTS_MAX_SKEW`` (30 ps) and a slew of
``CTS_MAX_SLEW`` (60 ps), with the clock wire estimated on M5, the layer it
is routed on. Each SRAM is clocked through its own clock gate. For the tree
builder, the SRAM clock pins are moved onto the gates' clock net, so that
the builder balances them with the registers. The gates are then put back
between the tree and the SRAMs, in place of the SRAM's leaf buffer where that
buffer drives nothing else, and each becomes an ``ICGx8DC`` in SLVT, because
the RTL's ``ICGx1`` took 170 ps to drive the SRAM clock pin at the slow
corner. The stage reports the SRAMs' arrival against the registers' mean at
the slow corner. Hold is repaired with a margin of
``HOLD_MARGIN`` (10 ps) at both corners for the wires that detailed routing
adds.

Every input that drives logic or more than one cell gets a ``BUFx2`` of its
own, because sign-off wants a buffer at each switching port. Global routing
keeps 25% of each layer for the detailed router, 20% on M3 and 10% on M6.
ASAP7's technology LEF has no antenna rules, so the antenna check finds
nothing.

``final.gds`` is merged by KLayout from ``final.def`` and the cell layouts.
The SRAMs have no layout, so their cells stay empty in the GDS.

Abstract
~~~~~~~~

``antenna-abstract`` writes the views that the top level reads, in
``build/antenna/abstract``:

=======================  ==================================================
File                     Content
=======================  ==================================================
``antenna.lef``          outline, signal pins, supply pins on M6 (the
                         straps), and obstructions over the whole partition
                         on M1 to M6
``antenna_ss.lib``       slow corner, SS libraries
``antenna_tt.lib``       typical corner, TT libraries
``antenna_ff.lib``       fast corner, FF libraries
=======================  ==================================================

Each Liberty view is written in a session with its corner alone, because
with several corners loaded every view gets the slow clock-to-output. The
constraints are read without ``set_driving_cell``, which would otherwise be
counted into every arc. The views are written from ``10_finish.odb`` with
extracted wires and the built clock tree, so the clock latency inside the
partition is part of every arc.

Port budgets
------------

The top level's port budgets come from the specification. The partition's
budgets are derived here from the clk_core period of 952 ps, the setup
uncertainty of 30 ps and the position of its port registers. Every budget
counts from the mean clock arrival at the registers. The partition's
sign-off holds its ports to them through ``[[timing.port]]`` in
``signoff/antenna.toml``, and ``constraints/antenna.sdc`` sets the same
delays for the layout.

The samples reach the partition from the top's pins over top wiring alone.
The specification gives the outside 380 ps at the top pin, and up to 320 ps
is allowed for the top's buffered wire to the partition edge. That covers a
north partition, whose samples ride M7 about 190 um across the south
partition. The ingress registers must therefore sit next to the sample pins.

The control, configuration and decision buses, the registered reset and the
matched-filter and loop-count outputs have a port register at both ends.
Their path holds only clock-to-output delay, wire and buffers. The top gets
60% of the period (570 ps), since its wire runs from the middle of the
column to the partition edge, and the partition keeps the rest for the short
wire from its east edge to the port register beside it.

All minimum delays are 0, so every hold check at a port is kept.

The table gives each port group of the partition's abstract with its budget
and the slack that flat timing across both levels finds on its paths. "Inside"
is what the budget leaves the partition after the setup uncertainty. The
slacks are those of the whole path under the top's constraints, so a budget
that the partition meets on its own can still be short at the top, and the
flat slack shows how much the pair of levels has left.

.. port-group-slack: begin partition

These slacks come from run ``signoff-03`` (top ``final.def`` e29d65bb1dc8,
partition ``final.def`` 9e50678c0912). Each slack is the worst over the four
copies, with its corner.

=========================  =======  =====  =======  =======  ======================================  ==========  =========
Ports                      Dir      Mode   Budget   Inside   Derivation                              Setup (ps)  Hold (ps)
=========================  =======  =====  =======  =======  ======================================  ==========  =========
``smp_i``, ``smp_q``       in       func   700 ps   222 ps   380 ps before the top's pins (the       104.5 SS    12.4 FF
                                                             specification's sample budget) and 320
                                                             ps of buffered top wire to a north
                                                             copy
``ctl``                    in       func   570 ps   352 ps   60% of the period for the               234.9 SS    81.3 FF
                                                             clock-to-output, buffers and wire from
                                                             the top's port register in the column
``cfg``                    in       func   570 ps   352 ps   as ``ctl``                              261.4 SS    64.6 FF
``dec``                    in       func   570 ps   352 ps   as ``ctl``                              280.0 SS    71.2 FF
``rst_n``                  in       func   570 ps   352 ps   as ``ctl``                              253.0 SS    98.4 FF
``mf``                     out      func   570 ps   352 ps   60% of the period for the wire and      457.9 SS    39.8 SS
                                                             buffers to the top's port register in
                                                             the column
``loop_cycles``            out      func   570 ps   352 ps   as ``mf``                               457.1 SS    61.4 FF
``scan_in``, ``scan_out``  in, out  func   476 ps   446 ps   half the period, as at the top's own    51.0 SS     39.3 FF
                                                             scan ports
every port                 in, out  shift  3000 ps  6970 ps  3 ns each way of the 10 ns shift        6532.5 SS   12.4 FF
                                                             period
=========================  =======  =====  =======  =======  ======================================  ==========  =========

.. port-group-slack: end partition

``clk_core`` and ``scan_en`` have no budget. The clock is balanced by the top's
tree, and ``scan_en`` is held constant in each mode.

The table is written by ``tests/port_group_slack.py`` from the reports of
``make flat-timing`` and the budgets in ``signoff/antenna.toml``. After a new
flat timing run, you regenerate it and the bus plan's slack table with the
name of that run:

.. code-block:: sh

   make flat-timing
   python3 tests/port_group_slack.py --run flat-timing-02 --update doc/physical.rst doc/bus_plan.rst

The script fails on a missing session, on negative slack and on a budget in
the sign-off configuration that differs from the delay its derivation was
written for. It notes when the reports are of an older top layout than
``build/demap/final.def``.

Top-level constraints
---------------------

``constraints/demap.sdc`` holds the specification's budgets for the top
level. The resets are asynchronous and each feeds a synchronizer, so their
paths are bounded to one period of the receiving clock by
``set_max_delay -ignore_clock_latency`` and their hold checks are waived.
Crossings between clk_reg and clk_core are bounded the same way to one
clk_core period, because the register handshake holds its data until it is
acknowledged.

Both constraint files serve both modes. The mode comes from the environment
variable ``SIGNOFF_MODE`` (``func`` when it is unset). In shift mode
``scan_en`` is held at 1, both clocks run at 10 ns and every port has 3 ns
each way.

Top-level floorplan
-------------------

The top level places the four partition copies around a central column that
holds the top logic and the four SRAMs of the LLR buffer. The west copies
stand upright and the east copies are mirrored, so that the pin edge of every
copy (loop, control, reset, clock and scan) faces the column. Only the
partition's LEF and Liberty views are read. By default they come from
``build/antenna/abstract``, and ``PARTITION_VIEWS`` points the top at another
set of views.

Outline
~~~~~~~

``flow/top_floorplan.py`` derives the outline from the partition's LEF size
and the scan netlist of the top, so a new partition size reaches the top on
its next run. The south strip and the channel between the two rows of
partitions are ``TOP_CHANNEL`` wide (10.8 um, at most 12 um). The column is
sized for ``TOP_UTILIZATION`` (60%), taken like the partition's utilization,
over the column less the SRAMs and all halos:

.. math::

   W_{column} = \frac{A_{scan} / 0.60 + A_{SRAM+halo}}{H_{core}} + 2 h

It is widened where needed, so that the die is at least ``TOP_ASPECT`` (1.2)
times as wide as it is high. With the partition at 172.368 x 177.120 um the
aspect ratio decides. The die is 452.304 x 376.920 um, and the column is
105.0 um wide, at 33% utilization. A column at 60% would be 68.7 um wide and
give a die of 1.10:1.

=========  ================  ===========  ===========
Copy       Origin (um)       Orientation  Place
=========  ================  ===========  ===========
u_ant0     1.296, 10.800     R0           south-west
u_ant1     1.296, 198.720    R0           north-west
u_ant2     278.664, 10.800   MY           south-east
u_ant3     278.664, 198.720  MY           north-east
=========  ================  ===========  ===========

An upright copy stands on a multiple of the M5 pitch (0.048 um) and a
mirrored one half a pitch off it, so that the sample pins of every copy lie
on the top's M5 tracks. Rows are cut 2 um around every macro
(``SRAM_HALO``).

The four SRAMs are mirrored (pins east) and stand on the column's axis, two
above the south strip and two below the north edge. The 20 um between the
two stacks, at the height of the channel, hold the combiner at the same
distance from all four partitions. Every SRAM sits on the 2.16 um grid, so
that its M4 pins are on track.

Pins
~~~~

The pin file ``flow/top_pins.txt`` lists every pin with its edge, layer and
position. The pin stage writes it afresh from ``flow/pins.py`` and stops if
it differs from the committed file, because the neighbours' floorplans are
frozen. If you change the outline on purpose, compare the two and copy
``build/demap/pins.txt`` over the committed file.

The pin file that goes to the neighbours, ``doc/pins.txt``, is generated
from the routed top instead, by ``python3 flow/pin_file.py
build/demap/final.def --write``. That script holds the south pins to the
fixed order written out in the script itself, not to the flow's own plan,
and the west pins and every position to ``flow/top_pins.txt``. Run it
without ``--write`` to check a layout against the committed pin file.

The south pins keep the fixed order from the west corner on M5, at a pitch of
0.48 um. A chain's pins cannot all lie under its own partition, because the
two chains of a column of partitions follow each other in that order. The
north chains therefore get the places right under the partition pins and run
straight north on M7 over the south partitions, which stop at M6. The south
chains take the places just west of them and jog east in the south strip.

=====================  =====  ===============  ==========================================
Group                  Pins   From (um)        Route
=====================  =====  ===============  ==========================================
smp_i0, smp_q0         64     108.684          east in the strip, up into u_ant0
smp_i1, smp_q1         64     139.404          under u_ant1's pins, M7 over u_ant0
smp_i2, smp_q2         64     251.964          east in the strip, up into u_ant2
smp_i3, smp_q3         64     282.684          under u_ant3's pins, M7 over u_ant2
smp_tag, smp_valid     13     313.404          west in the strip to the column
llr_data to llr_ready  146    319.644          from the LLR station above them
=====================  =====  ===============  ==========================================

The east copies are mirrored, so their sample pins run in the opposite order
to the top's pins: ``smp_i[0]`` of ``u_ant2`` is the most eastern of its
pins, while ``smp_i2[0]`` is the most western pin of chain 2. The top's
wiring makes this crossing. Chain 2 crosses in the south strip on its way
east, and chain 3 in the east channel before it drops into ``u_ant3``. The
pin order of the top and of the partition stays as it is.

The 106 pins of the register port, the resets, the clocks and scan lie on the
west edge on M4, at a pitch of 0.096 um, centred on the west channel
(188.3 to 198.4 um), through which they reach the column.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7, and M8 and M9 carry power only. Each partition draws
about 80.9 mW (run ``signoff-07``), so most of the top's current passes
straight down to the partitions' pins.

=====  ==========  =====================  ========================================
Layer  Width (um)  Pitch (um)             Cover
=====  ==========  =====================  ========================================
M1/M2  0.018       rows                   column, channels and strip
M5     0.12        5.4                    column, channels and strip
M6     0.288       5.4                    column, channels and strip
M7     0.544       10.8 (close pair)      whole die, on the partitions' pin pieces
M8     1.6         10 (each net)          whole die, horizontal
M9     1.6         10 (each net)          whole die, vertical
=====  ==========  =====================  ========================================

Over each partition the M7 pairs stand every 10.8 um about its middle, with
the two nets 0.3 um apart, so that one pair crosses every column of the
partition's pin pieces. The column between the partitions has ten pairs of
its own at the same pitch. The routed top uses M7 over no partition, so no
band is kept free for buses. At a pitch of 10 um on M8 and M9, a strap of
each net stands within 6 um of every core edge, because the north copies
reach the core's north edge.

The vias between M6 and M7 and between M7 and M8 have a cut pitch of
0.078 um, and those between M8 and M9 one of 0.114 um, because the default
arrays break the cut spacing rules. The SRAMs' M4 rails are joined by M5
straps over each SRAM, as in the partition.

The supply enters at 219 bumps, each where an M9 strap crosses an M8 strap
of its own net, so that it feeds both layers at once. Each rail has a bump
column every 40 um (VDD from x = 9.08 um, VSS from x = 24.08 um) with a bump
every 40 um, and neighbouring columns of a rail are offset by 20 um in y.
A VDD bump is then at least 15 um from a VSS bump, and no core edge is more
than 20 um from a bump row. The grid stage takes the bumps from the straps
it has laid, so a bump never lies off its strap, and writes them to
``build/demap/bumps.txt`` and, as ``sources.VDD`` and ``sources.VSS`` for
sign-off's ``[power]`` table, to ``build/demap/power_sources.toml``. Copy
them into ``signoff/demap.toml`` whenever the grid changes.
``tests/check_flow.py`` fails when the two differ. The stage's grid check
joins every shape without terminals, since the bumps are not terminals of
the database.

Run ``demap-grid-01`` derives this grid from the drop per layer.
``flow/drop_estimate.tcl`` solves the drop of a placed top with the power of
a sign-off run, which is quick enough to judge a grid before routing.

Placement
~~~~~~~~~

Every flop of the top is swapped for its scan twin as in the partition.
Placement is timing driven, followed by slew and load repair and a setup
repair at the slow corner, which runs again on the legal placement because
legalizing the crowded south strip once cost the core reset's path to the
station 24 ps (run ``demap-place-04``), and the placed timing includes the scan flops,
the clock gate, the derates and the uncertainty of the constraints, with
ideal clocks.

The registers of the LLR output station are held by a region in the south
strip over the LLR pins (315.6 to 393.3 um). Their port paths leave under
half a period inside the top, and no buffer can stand over ``u_ant2`` on the
way down from the east channel, so the station stands next to its pins and
the long wire from the buffer gets a whole cycle. The placement and the
global route are run by ``make demap-place`` and ``make demap-groute``.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
die (um)                    452.304 x 376.920
column utilization          33.2% (scan netlist), 1.5 points of repair buffers
placed setup WNS, TNS       0.0 ps, 0.0 ps
routed-estimate WNS, TNS    -31.0 ps, -456.4 ps
global route                928 edges over the 25% reserve, all with free tracks
==========================  ==========================================

These figures rest on the partition's views, which come from its placed and
globally routed layout, and on the typical-only SRAM model, so they are
estimates.

Back end
~~~~~~~~

The top runs the same back-end stages as the partition (``demap-stitch``,
``demap-cts``, ``demap-route``, ``demap-finish``) on the partition's views,
with its own scripts ``flow/top_*.tcl``, and a clock slew ECO between route
and fill (``demap-eco``). ``demap-finish`` merges the
partition's ``final.gds`` into the top's GDS. The demap targets never
rebuild the partition, so build the partition first and never start a demap
target while it is being rebuilt.

=============  ==============================================================
Stage          What it does
=============  ==============================================================
``7_stitch``   stitches the top's flops after the partitions, keeps the LLR
               station's logic in its region, and writes ``scan_chains.txt``
``8_cts``      builds the clk_core and clk_reg trees, hangs the SRAMs and
               partitions on them, buffers the inputs and repairs timing
``9_route``    global route, repair, detailed route and extracted timing
``9_eco``      clock slew ECO on the routed database: find, apply and check
``10_finish``  fill, a last route check, final timing and ``final.def``
=============  ==============================================================

The RTL chains the partitions in series. Chains 0 to 7 run from the
``scan_in`` pin through ``u_ant0``, ``u_ant1``, ``u_ant3`` and ``u_ant2``,
and the top's 12,571 clk_core flops follow ``u_ant2``'s ``scan_out`` before
the ``scan_out`` pin. Each top segment starts on the flop nearest to
``u_ant2``'s scan pin and ends on the flop nearest to its ``scan_out`` port,
and the flops between are taken in a serpentine over bands of 20 rows and
cut into eight equal parts. The 358 clk_reg flops form chain 8. No chain
ends on a synchronizer's first stage. ``tests/scan_shift.py demap`` shifts a
pattern through all nine chains of the routed netlist.

The trees are estimated on M5, with a skew limit of 30 ps and a slew aim of
60 ps. The four SRAM clock pins are taken off the clock before the tree is
built and each gets a buffer of its own beside a leaf buffer of the register
tree afterwards. The builder balances a partition's clock pin against the
latest tree delay of its view, while its port budgets count from the mean of
its registers, so a buffer ahead of a partition's pin can make up the
difference. The stage reports where each partition's registers sit against
the top's mean at the slow corner.

Every input except the clocks and ``scan_en`` gets a buffer of its own, the
resets into their synchronizers too. An input whose only load is already a
buffer keeps that buffer. Both kinds are kept from repair, which would
otherwise take out those that drive a single gate or fold them into logic.

Clock slew ECO
^^^^^^^^^^^^^^

Sign-off holds every register and SRAM clock pin to a slew of 60 ps at the
typical corner, and the tree builder's slew aim is that limit itself. A leaf
whose sinks spread along a row can end a little over it once routed: on the
grade's top of release 1.7 the leaf buffer ``clkbuf_leaf_214_clk_core``
(BUFx5, 34 of the LLR station's registers, at the east end of their row)
gave 60.4 ps on seven pins in sign-off. The stage ``9_eco``
(``flow/top_eco.tcl``) runs three sessions on the routed database:

- find: the clock pins timed at the typical corner on extracted wires, with
  sign-off's via values. For each net with a pin over ``ECO_CLOCK_SLEW``
  (55 ps, 5 ps inside the limit), its driving buffer is stepped up one size
  at a time until every pin of the net is under it. The list goes to
  ``eco_cells.txt``.
- apply: each listed buffer takes the master found, in the place of the
  nearest decap cell that is as wide, which is taken out; the rows around a
  leaf buffer are full, and the legaliser moved a wider buffer 215 um. The
  wires of the buffer's input and output nets are taken off, and only those
  nets are routed again. With nothing listed, ``9_route.odb`` is copied
  unchanged.
- check: the result timed as in find; a pin still over the target stops the
  stage with an error. It did so on the first try, where the legaliser had
  moved the buffer (34 pins, worst 271.6 ps).

The check's slew is the flow's own extraction, which read the grade's worst
pin 2.6 ps above sign-off's (63.0 against 60.4 ps) and the block's worst
1.4 ps below (51.1 against 52.5 ps). The block's and the one-lane top's
finds list nothing, and their ``final.def``, ``final.v`` and ``final.gds``
are byte for byte those of the flow without the stage. The grade's find
makes the buffer a BUFx8 (worst pin 63.0 to 53.0 ps in find; 46.2 ps in the
check after routing; 47.398 ps in sign-off, runs ``signoff-11`` and
``signoff-12``). The fill stage follows on ``9_eco.odb``.

Hold repair at the top aims at ``TOP_HOLD_MARGIN`` (20 ps), twice the
partition's margin, because flat timing reads the samples' hold into a
partition about 7 ps below the top's own view of it. It must leave at least
``TOP_HOLD_SETUP_GUARD`` (20 ps) of setup at the slow corner. Without the
guard the hold buffers on ``llr_ready``'s paths into the station took 16 ps
of setup, and the routed top missed setup by 8.4 ps. The stage reports both
corners after setup repair and again after hold repair, so the setup that
hold repair costs can be read from its log. Cells that feed only the LLR station
join its region before every legalization, but a buffer joins it only when
all its nets stay inside the station, so repair buffers on the long wires
from the LLR buffer stay beside their drivers.

Floorplan check
~~~~~~~~~~~~~~~

``flow/check_floorplan.py`` holds a placed DEF of either level to the
floorplan targets, and exits with 1 when one is missed:

.. code-block:: sh

   python3 flow/check_floorplan.py build/antenna/6_place.def
   python3 flow/check_floorplan.py build/demap/6_place.def --lef build/antenna/abstract/antenna.lef

It checks the utilization of the scan netlist (62% +- 2 in the partition, at
most ``TOP_UTILIZATION`` + 2 in the top's column), the top's aspect ratio,
the orientation of the SRAMs and partitions, the halos, the side, layer and
order of every pin (and at the top, the committed pin file), the widths of
the channels and the south strip (at most 12 um), and the routing layers (no
signal pin or wire above M6 in the partition or above M7 in the top).

The check reads the settings of the lane count in ``LANES`` (2 unless set).
At one lane it expects one SRAM row, starting upright from the west, and the
derivative's pin file, and it lets the south strip pass 12 um only by what
the die's aspect ratio needs.

Spare cells and decoupling capacitance
--------------------------------------

Every level carries spare gates and decap cells in its base layers, so that
a later functional fix can be made in metal only. The placement stage puts
clusters of spare cells on a grid over the logic regions right after global
placement, and the route stage fills most of the free sites with decap after
the last legalization. Both steps are procedures in ``flow/spares.tcl``, and
their settings are in ``flow/flow.mk``.

Spare cluster
~~~~~~~~~~~~~

The mix is sized from release 1.1, which made SEQ_ERRORS
(``u_tracker.seq_errors``) and DROPS (``u_buffer.drops``) stop at 0xFFFF.
As spare gates, each counter needs an all-ones detector over its 16 bits and
a hold term in its enable, and keeps its registers and increment:

=====================================  =====  =====
Function                               Cells  Count
=====================================  =====  =====
pairs of bits                          NAND2  8
groups of four                         NOR2   4
groups of eight                        NAND2  2
enable and not all ones (inverted)     OAI21  1
enable                                 INV    1
=====================================  =====  =====

The two counters take 32 gates, and neither needs a flip-flop or a clock
gate. The ECO that shipped release 1.1 added 87 cells and swept 76 instead,
because synthesis mapped the whole counter cone again. One counter fills
two clusters of this mix (``SPARE_CELLS``), all RVT so that the SLVT share
does not rise:

=========================  =====  ==========
Cell                       Count  Area (um2)
=========================  =====  ==========
``NAND2x1_ASAP7_75t_R``    6      0.525
``NOR2x1_ASAP7_75t_R``     4      0.350
``INVx1_ASAP7_75t_R``      2      0.087
``BUFx2_ASAP7_75t_R``      1      0.073
``AOI21x1_ASAP7_75t_R``    1      0.117
``OAI21x1_ASAP7_75t_R``    1      0.117
``AOI22x1_ASAP7_75t_R``    1      0.146
``OAI22x1_ASAP7_75t_R``    1      0.146
``SDFHx1_ASAP7_75t_R``     1      0.365
``TIELOx1_ASAP7_75t_R``    1      0.044
total                      19     1.968
=========================  =====  ==========

The cluster holds no clock gate. The design gates only its SRAM clocks, and
a gate added to a routed tree in metal alone would move the skew of every
register behind it, which only a base-layer change can balance again.

Every spare input is held low by the cluster's own tie cell, on the net
``spare_REGION_K_low``, so that a metal change frees an input by cutting
one wire without touching another cell. Outputs are left open. The spare
flip-flop is the design's scan flop. Its clock pin is on the tree, unlike
its other inputs, for three reasons:

* A flop with a tied clock is an unclocked register, which the
  constrained-endpoint check fails.
* The tree builder balances the spare flop with the registers, so a path to
  or from it after a metal change is timed and hold-repaired like any
  other, and needs no new clock wire.
* Clocking it costs about 1.3 uW a flop at the TT workload, mostly the
  flop's own internal clock power, so 0.14 mW for the 111 spare flops of
  the two-lane block (run ``signoff-07``).

With D, SE and SI held low the flop takes 0 at the first edge and never
toggles after it. The stitching steps leave every ``spare_*`` flop out of
the scan chains, so the chains are those of release 1.3 in length and
order rule. A fix that puts a spare flop to use leaves it unscanned unless
it also rewires the chain.

The cells are placed FIRM, so repair, the tree builder and detailed
placement leave them where they are. The gates and the tie are also
dont_touch. The flop is not, because the tree builder refuses a dont_touch
sink.

Cluster spacing
~~~~~~~~~~~~~~~

A metal-only connection from a register to a spare gate may take 10% of the
952 ps period (95 ps) at the slow corner. A fix has two such connections,
out to the cluster and back, so a fifth of the period goes to wire, and the
rest holds the register's clock-to-output, four or five spare gate levels
and setup. The connection is driven by an x1 spare gate or by the register
(6.4 ps per fF at the slow corner) over the mean R and C of M2 to M6 in the
platform's RC settings (26.8 ohm/um and 0.175 fF/um), into a NAND2 input:

========  ===========  =========  =========  =============  ==========
L (um)    Driver (ps)  Wire (ps)  Slew (ps)  Receiver (ps)  Total (ps)
========  ===========  =========  =========  =============  ==========
20        22.8         1.4        73         17.0           41.3
40        45.3         4.7        123        27.4           77.5
48        54.3         6.6        143        31.4           92.3
50        56.6         7.1        148        32.3           96.0
========  ===========  =========  =========  =============  ==========

Every register must therefore lie within D = 48 um (Manhattan) of a cluster
(``SPARE_DISTANCE``). The clusters stand on a grid of 43.2 um
(``SPARE_PITCH``) over each region, whose farthest point is 43.2 um from a
grid point. That leaves 10% of D for a cluster that a tap cell or the
region's edge pushes off its grid point. A grid point gets a cluster only
where a register lies within D of it after global placement, so no cluster
stands in an empty part of a region.

The regions are found from the core and the macros, each macro grown by its
halo:

================  =====================================================
Level             Regions
================  =====================================================
partition         ``logic_*`` beside the SRAM cluster (east at two
                  lanes, south at one), ``edge_*`` strips under 8 um
                  deep, ``channel_*`` between SRAM columns, and
                  ``slot_*`` over a column with one SRAM
top               ``column`` between the partition stacks, ``south``
                  under them, ``channel_west`` and ``channel_east``
                  between the partition rows
================  =====================================================

The SRAM pin channels and the slot are regions because they hold about half
of the two-lane partition's registers, the SRAM read and write stages.
The SRAM halos themselves take no spares. Every cell of a cluster is
named ``spare_REGION_K_KIND_N`` (for example ``spare_channel_0_2_nand2x1_3``),
so a later change can name them.

The first use
~~~~~~~~~~~~~

Release 1.5 (run ``release15-01``) used 5 spare gates in the two-lane top,
all in ``spare_column_12`` beside the counters, and 9 in the one-lane top,
in ``spare_channel_west_3``. The clear acts through each counter's own
reset logic, so a counter took an AOI, an inverter and a buffer rather than
a gate a bit, as the mix had allowed for (two clusters a counter). The
longest new connection was 25.2 um at two lanes. At one lane the held
configuration bits lie 45.5 and 50.7 um from the cluster, and no cluster
lies within 48 um of both them and the counters, so one connection runs
2.7 um beyond the reach on a crossing path with 316 ps of slack. The
spares left per region are in the README.

Decap cells
~~~~~~~~~~~

The kit's Liberty has no decap cell, so the cells' capacitance and leakage
come from the kit's cell netlist and transistor models at TT, 0.7 V and
25 C (``flow/decap_capacitance.py``, run ``spare-plan-01``):

========================  ==========  ==========  ========  =========
Cell                      Area (um2)  C (fF)      fF/um2    Leakage
========================  ==========  ==========  ========  =========
``DECAPx1_ASAP7_75t_R``   0.0583      0.560       9.6       2.5 pA
``DECAPx2_ASAP7_75t_R``   0.0875      1.134       13.0      10.9 pA
``DECAPx4_ASAP7_75t_R``   0.1458      2.191       15.0      10.9 pA
``DECAPx6_ASAP7_75t_R``   0.2041      3.248       15.9      14.6 pA
``DECAPx10_ASAP7_75t_R``  0.3208      5.360       16.7      25.5 pA
========================  ==========  ==========  ========  =========

The decap must hold the supply while the clock network and the registers
switch in one cycle, whose charge is

.. math::

   Q = \frac{(P_{clock} + P_{reg})\, T}{V_{DD}}

with the two groups' power at the TT workload. The droop is held to 5% of
VDD (35 mV). The slow corner is characterized 10% under the nominal supply,
and the static drop limits take 0.5% in the partition and 2.5% in the top,
so 5% of droop leaves 2% for the package and the regulator. Logic that does
not switch in a cycle decouples the supply only through its nodes held
high, so half of its capacitance is credited. With the power of run
``signoff-06``:

==============  ========  =========  ======  =======  ======  ========
Level           Clock     Registers  Q (pC)  Need     Credit  Net need
==============  ========  =========  ======  =======  ======  ========
``antenna``     3.23 mW   11.51 mW   20.05   573 pF   36 pF   537 pF
``antenna_1l``  2.12 mW   7.16 mW    12.62   361 pF   18 pF   343 pF
``demap``       6.42 mW   19.72 mW   35.55   1016 pF  59 pF   957 pF
``demap_1l``    4.53 mW   13.21 mW   24.13   689 pF   46 pF   644 pF
==============  ========  =========  ======  =======  ======  ========

At 16.7 fF/um2 a two-lane partition would need 32,100 um2 of decap, more
than its die. The need exceeds the free sites of every partition region and
of both top columns. Decap therefore takes 90% of the free sites of every
region (``DECAP_SHARE``), and the last 10% stays for fill. In the top's
south strips and channels, where the need is smaller, this adds decap
beyond the need at no measurable cost. The partitions rest for the rest of
their need on the top's decap and on the SRAMs' own supply capacitance,
which this plan does not credit.

Within a region, decap goes first into the gaps nearest to the clock gates
and the tree's leaf drivers, the SRAM edges, where their supply straps come
down, and the bus stations (the port registers of the bus plan and, in the
top, ``u_station``). The cells are placed FIRM, after the route stage's
repair and legalization and before the global route that detailed routing
follows, so they move no logic, and the router sees them. Cells added after
routing could break spacing to its wires. Every decap cell is named
``decap_REGION_N``. Sign-off's ``cell_area_um2`` leaves decap out, so the
decap area of each region is the floorplan check's figure.

At TT the decap leaks 79 pA/um2 and a spare cluster about 2 nW, which is
below 2 uW at every level. The kit's Liberty has no decap cell, so
sign-off's power leaves the decap out, and counts the spares' clock power.

Placed spares and decap
~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-07`` placed these, as the floorplan check reads them. The
farthest register is the largest distance from a register in a region to
the centre of its nearest cluster, and the decap capacitance is taken at
16.7 fF/um2:

==============  ========  ===========  =========  ==========  ==========
Level           Clusters  Spare cells  Farthest   Decap       Decap C
==============  ========  ===========  =========  ==========  ==========
``antenna``     19        361          28.9 um    2,008 um2   34 pF
``demap``       35        665          43.8 um    21,302 um2  356 pF
``antenna_1l``  16        304          30.3 um    1,308 um2   22 pF
``demap_1l``    31        589          45.4 um    22,976 um2  384 pF
==============  ========  ===========  =========  ==========  ==========

By region, the two-lane partition holds 5 clusters in ``logic_east``, 4 in
each of the three channels and 2 in ``slot_0``, and its top 24 in the
column, 6 in the south strip, 4 in ``channel_west`` and 1 in
``channel_east``. The one-lane partition holds 3 in ``edge_west``, 4 in
``logic_south`` and 3 in each channel, and its top 10 in the column, 15 in
the south strip and 4 and 2 in the channels. The one-lane top's south strip
takes 18,067 um2 of its decap. Registers outside every region (311 in the
two-lane partition, 201 in the one-lane one, in SRAM halos and margins
under 2 um) still lie within 44.8 um and 37.9 um of a cluster.

The spares add 37, 69, 32 and 61 um2 of cells (1.968 um2 a cluster).
Sign-off's utilization, which leaves decap and fill out, moved from 80.20%
to 80.25% in the two-lane partition and from 78.70% to 78.94% in the
one-lane one, and from 82.56% to 82.57% and 73.51% to 73.55% in the tops.
Repair placed a different set of cells on the new layouts, so the area of
the other cells changed as well, by -25, -53, +9 and -13 um2.

Spare and decap check
~~~~~~~~~~~~~~~~~~~~~

The floorplan check holds each level to this plan. On the placed DEF it
checks the cluster names, the mix of each cluster, the FIXED status, that
every input is on the cluster's own tie net and every output is open, that
the spare flop's clock is on ``clk_core``, the count of clusters in each
region against the grid rule, and that no register in a region lies more
than ``SPARE_DISTANCE`` from a cluster. With the stitched chain file it
checks that no spare flop is in a chain, and with the routed DEF before fill
(``9_route.def``) the decap names, status and regions and that decap takes
at least ``DECAP_SHARE`` - 1 percent of each region's free sites:

.. code-block:: sh

   python3 flow/check_floorplan.py build/antenna/6_place.def \
     --chains build/antenna/scan_chains.txt --routed build/antenna/9_route.def

One-lane derivative
-------------------

The derivative ``demap_1l`` is the one-lane build laid out as a block of its
own, with levels ``antenna_1l`` and ``demap_1l`` in sign-off. The same RTL,
constraints and stage scripts build it, and ``LANES=1`` selects the
one-lane settings of ``flow/flow.mk``. It is built in a folder of its own:

.. code-block:: sh

   make BUILD=build/lanes1 LANES=1 antenna-finish antenna-abstract demap-finish
   make BUILD=build/lanes1 LANES=1 views

The record of its floorplan is ``runs/demap-1l-floorplan-01.rst``.

Partition
~~~~~~~~~

The seven SRAMs stand in one row along the north edge
(``SRAM_ARRANGEMENT = row``). Columns of two would make the partition about
100 x 177 um and the die 0.69:1 with the long side west. The first SRAM is
upright and faces a half channel against the outer edge (4.212 um), and the
others face each other in pairs across 8.424 um channels, sized as in the
two-lane partition for two SRAMs over their height. The last SRAM turns its
back to the edge that faces the column, where the 233 pins of ``mf``,
``dec``, ``ctl`` and the rest reach the logic on M5 over it. Placing the
lone SRAM there instead, facing east, would have left its pin wires and
those pins 4.6 um between them. The logic fills the 25 um strip under the
row and the channels, with the sample pins at the south-east corner as in
the two-lane partition. The height follows from the utilization:

.. math::

   H_{core} = \frac{A_{scan} / 0.62 + A_{SRAM+halo}}{W_{core}}

This gives a die of 151.200 x 116.640 um at 61.3%. The tree builder is given
SLVT buffers (``CTS_BUFFERS``). Left to itself it chose RVT here, so the
registers sat about 110 ps later than in the two-lane partition, and the
lane gate's enable, clocked near the root, missed its budget from ``rst_n``
by 31 ps.

Top
~~~

Two one-row partitions and a column are wider than 1.2 times two partition
rows, so ``flow/top_floorplan.py`` gives the die its ratio from a taller
south strip, and the channel between the partition rows stays 10.8 um. The
column is sized over the taller core and the two are iterated until they
agree. It is sized at 55% (``TOP_UTILIZATION``) rather than 60%, because the
two-lane top's first placement at 60% overflowed the router in its south
strip. Four SRAMs stacked on the axis would not fit the column's height, so
they stand in two columns of two (``TOP_SRAM_COLUMNS``) whose pin edges face
a 10.098 um channel on the axis, two at the south end of the partition rows
and two at the north end, with the combiner between.

=========  ================  ===========  ===========
Copy       Origin (um)       Orientation  Place
=========  ================  ===========  ===========
u_ant0     1.296, 66.960     R0           south-west
u_ant1     1.296, 194.400    R0           north-west
u_ant2     222.120, 66.960   MY           south-east
u_ant3     222.120, 194.400  MY           north-east
=========  ================  ===========  ===========

The die is 374.544 x 312.120 um (116,901 um2, 1.200:1), the column 69.624 um
(release 1.7, 69.672 um before) and the south strip 66.960 um. The pins keep
the two-lane list and order from the west corner at positions of their own.
The pins of chains 1 and 3 were placed under their north partitions' sample
pins, and the south row runs from 87.5 to 332.7 um, so the last LLR pin
stands 41.8 um inside the die. The column's width follows the top's logic,
so from release 1.7 the pin stage takes each chain's first pin from the
committed file (``TOP_PINS_KEPT``), as the grade's does, and the east
partitions' sample pins stand 0.048 um west of theirs. The committed pin list is ``flow/top_pins_1l.txt``, and the
pin file ``doc/pins_1l.txt``. The grid is built by the same stage as the
two-lane grid, and it writes 152 bumps, which ``signoff/demap_1l.toml``
takes as its supply sources.

1.2 GHz grade
-------------

The grade ``antenna_1g2`` and ``demap_1g2`` is the two-lane block at a
clk_core period of 0.833 ns. ``GRADE=1g2`` selects its settings in
``flow/flow.mk``: the define ``DEMAP_1G2``, the constraints
``constraints/antenna_1g2.sdc`` and ``demap_1g2.sdc``, and a build folder of
its own:

.. code-block:: sh

   make GRADE=1g2 antenna-finish antenna-abstract demap-finish
   make GRADE=1g2 PATH_STAGE=6_place demap-path-classes

The first timing of the 1.05 GHz RTL at this period, with the path classes
that failed and what each needed, is ``runs/grade-trial-01.rst``.

Stage budget
~~~~~~~~~~~~

A register path has about 630 ps for logic and wire. The kit's RVT scan flop
(``SDFHx1``) at the slow corner takes 91 to 103 ps from clock to ``QN`` for an
input slew of 10 to 40 ps into 2.9 fF, and its setup is 24 to 33 ps for a data
slew of 20 to 40 ps. Most of the slew and load of a placed register fall in
that range.

=====================================  =======  =======
Share of the period (ps)               0.833    0.952
=====================================  =======  =======
period                                 833      952
setup uncertainty                      -30      -30
clock to output                        -100     -100
setup                                  -30      -30
clock path OCV, 5% of about 300 ps     -15      -15
left for the 5% data derate            658      777
logic and wire                         627      740
=====================================  =======  =======

Every path loses 119 ps at 0.833 ns, so the trial listed every class under
about 130 ps at 1.05 GHz. An LLR output and ``llr_ready`` have 833 - 475 - 30 =
328 ps for clock-to-output and wire, and the OCV comes out of that.

Port budgets
~~~~~~~~~~~~

The top registers the samples in a station next to their pins, so the
samples reach the partition from a port register as the buses do. Every bus
with a port register at both ends gets 60% of the period, 500 ps, and the
scan ports get half of it, 416 ps. The scan inputs also carry the top's wire
from its west scan pins around the south-west copy to that copy's pins on the
column side, 124 ps on the grade's first routed top, where ``scan_in`` into
``u_ant0`` missed by 29.7 ps against a partition that had met 416 ps with
93 ps to spare. ``signoff/antenna_1g2.toml`` holds the
partition to these, and ``constraints/antenna_1g2.sdc`` sets the same delays.

=========================  =======  =====  =======  =======
Ports                      Dir      Mode   Budget   Inside
=========================  =======  =====  =======  =======
``smp_i``, ``smp_q``       in       func   500 ps   303 ps
``ctl``, ``cfg``, ``dec``  in       func   500 ps   303 ps
``rst_n``                  in       func   500 ps   303 ps
``mf``, ``loop_cycles``    out      func   500 ps   303 ps
``scan_in``                in       func   540 ps   263 ps
``scan_out``               out      func   416 ps   387 ps
every port                 in, out  shift  3000 ps  6970 ps
=========================  =======  =====  =======  =======

Floorplan
~~~~~~~~~

The partition starts at 62% like the two-lane partition, but its width
follows from the utilization (``PARTITION_DIE_WIDTH`` is empty), because the
grade's stages and faster cells no longer fit the 172.368 um of the 1.05 GHz
die. The top keeps the block's outline (``TOP_DIE``, 452.304 x 376.920 um),
so the wider partitions take their width from the column. The pins are those
of ``flow/top_pins.txt`` (``TOP_PINS_KEPT``): each sample chain's first pin
comes from the committed file, since the partitions' sample pins no longer
stand where the block's did, and the stage still fails on any pin that
differs from the file.

Stations
~~~~~~~~

The sample station's 256 registers are moved to the south strip above their
own pins right after global placement, and legalization spreads them over the
nearest rows. A region for them, like the LLR station's, upset the global
placement of the whole column: the LLR buffer's header logic spread into the
east channel and the placed top came to -1159 ps. Moved after global
placement, the same netlist placed at -0.6 ps.

The LLR station (``rtl/llr_station.sv``) takes ``llr_ready`` into its control
registers only: the head and count, the full and valid bits, and nine copies
of the one-hot select, one for each 16 output bits. The data registers load
from the buffer when the station is not full, at the entry after the one on
the port, and the output is an AND-OR of the two entries under the selects.
The stitch stage holds these at the ``llr_ready`` pin, and the station's
region keeps its own reset synchronizer beside the LLR pins. ``llr_ready``
also reaches the buffer's registered pass bit (``u_buffer.pass_q``), which
the placer keeps outside the region with about 60 ps of setup to spare.

Power goals
~~~~~~~~~~~

The 1.05 GHz goals do not carry over, so the grade's configurations carry
their own, derived from release 1.5's breakdown (run ``signoff-08``) scaled by
the clock (833 to 952, a factor of 1.143), the SRAM figure (4.6 mW at full
access, the specification's 4 mW scaled to the clock) and the cell growth.

====================================  ===========  ===========
Power at the TT workload (mW)         partition    block
====================================  ===========  ===========
release 1.5                           80.9         377.7
fixed SRAM figure                     52.0         224.0
the rest, scaled by 1.143             33.0         175.8
SRAM figure at 4.6 mW                 59.8         257.6
about 10% more cells, on the rest     3.3          17.6
estimate                              96.1         451.0
goal                                  100          465
====================================  ===========  ===========

The static drop split stays 0.5% inside a partition and 2.5% in the top.
Run ``signoff-09`` measured 94.7 mW a partition and 443.9 mW the block, and
a drop of 0.42% and 0.34% (VDD, VSS) in the partition and 1.29% and 1.18% in
the top.
