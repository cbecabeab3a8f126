Bus plan
========

The top level and the four copies of the antenna partition meet at nine
buses. The samples come from the top's south pins, and every other bus runs
between the central column and the pin edge of each copy that faces it. All
buses are clocked by clk_core, and their distances in cycles are fixed by
the pipeline schedule of the specification, so no bus carries a valid bit
beyond the control word.

Widths
------

Widths are per copy. The top drives ``ctl``, ``cfg``, ``dec``, ``rst_n``
and ``scan_en`` to all four copies from one source, and takes ``mf``,
``loop_cycles`` and ``scan_out`` from each copy on its own wires.

===============  =========  =====  ==========================================
Bus              Direction  Width  Source of the width
===============  =========  =====  ==========================================
``smp_i/smp_q``  in         64     two lanes of 16-bit I and Q samples
``ctl``          in         24     ``CTL_W``, one ``ctl_t`` a transfer
``cfg``          in         84     ``CFG_W = 2 * BANK_W + CARRIERS * L_W``
``dec``          in         40     ``DEC_W = LANES * 2 * X_W``
``rst_n``        in         1      registered core reset
``mf``           out        160    ``MF_W = LANES * 4 * MF_FIELD_W``
``loop_cycles``  out        6      loop count of the partition
``scan_in``      in         8      ``SCAN_ANT`` chains
``scan_out``     out        8      ``SCAN_ANT`` chains
===============  =========  =====  ==========================================

``clk_core`` and ``scan_en`` also cross, but they are not timed as buses.
The clock reaches each copy through its own delay buffer from the top's
tree, and ``scan_en`` is held constant in each mode.

Stations
--------

Every bus except the samples, the reset and the scan hops has a port
register at both ends, so its path holds only a clock-to-output delay,
buffers and wire. The budgets of these paths are derived in the physical
design guide, section Port budgets.

===============  ===========================  =================================
Bus              Top register                 Partition register
===============  ===========================  =================================
``smp``          none (pins)                  ``u_ingress.sample_pipe``
``ctl``          ``ctl_q``                    ``u_ingress.control``
``cfg``          ``cfg_q``                    ``u_ingress.configuration``
``dec``          ``dec_q``                    ``decision``
``rst_n``        ``ant_rst_n``                none, a synchronous reset
``mf``           ``mf_q``                     ``mf_i``, ``mf_q``, ``power`` and
                                              ``error_power`` of each lane
``loop_cycles``  ``loop_q``                   ``u_loop_counter.loop_cycles``
``scan_in``      last flop of the top chain   first flop of the partition chain
``scan_out``     first flop of the top chain  last flop of the partition chain
===============  ===========================  =================================

The samples have no station in the top. The specification's pipeline
schedule registers them at edge 1 in the partition, whose ingress registers
stand next to its south pins. A scan hop is an ordinary chain
link between two scan flops, one on each level.

Layers and path
---------------

The top routes signals on M2 to M7. The partition's LEF blocks M1 to M6
over its whole outline, so a top wire could cross a partition only on M7.
The shares below are of the routed wire on the nets from the station, or
from the pin, to the partition pin, through the buffers, read from the
top's ``final.def``.

===============  ===========================================  ==============================  =======  =======
Bus              Path                                         Layers (share of wire)          Buffers  Longest
===============  ===========================================  ==============================  =======  =======
``smp``, south   from the pins straight up into the copy      M4 45%, M3 19%, M2 16%, M6 12%  up to 3  72 um
``smp``, north   east in the strip, north in the column, and  M7 32%, M5 31%, M3 15%, M6 10%  up to 4  299 um
                 back in the channel between the rows
``ctl``          column to the east edge of the west copies   M5 28%, M6 28%, M7 25%, M4 12%  up to 5  302 um
                 and the west edge of the east copies
``cfg``          as ``ctl``                                   M5 25%, M6 25%, M7 22%, M4 15%  up to 6  347 um
``dec``          as ``ctl``                                   M5 30%, M6 29%, M7 29%          up to 5  301 um
``rst_n``        as ``ctl``                                   M7 29%, M6 22%, M5 19%          up to 5  333 um
``mf``           copy's pin edge to ``mf_q`` in the column    M5 42%, M3 31%, M7 15%          up to 6  235 um
``loop_cycles``  copy's pin edge to ``loop_q`` in the column  M7 27%, M5 23%, M4 20%, M3 17%  up to 5  230 um
``scan_in``      top chain end to the copy's pin edge         M5 37%, M3 21%, M7 17%, M4 11%  up to 5  368 um
``scan_out``     copy's pin edge to the top chain             M5 38%, M3 23%, M7 19%, M4 10%  up to 6  451 um
===============  ===========================================  ==============================  =======  =======

"Longest" is the wire on the nets of the longest bit. For the buses that go
to all four copies it includes the branches of the shared nets.

No top wire crosses a partition on any layer. The floorplan used to keep
M7 free over the south copies for the samples of chains 1 and 3, but the
routed top of ``demap-signoff-02`` used none of it, so the grid now lays its
M7 pairs over the whole die (``demap-grid-01``). Every north sample passes up to four buffers, and a
buffer can stand only in the column, the strip or the channel. The
north samples therefore run east in the south strip to the column, north on
M7 along the column's edge (about x = 179 um for ``u_ant1`` and 276 um for
``u_ant3``), and back on M6 in the channel between the rows to the copy's
south pins. This route is about 255 um long on average, against about
190 um straight north, and it still meets setup with a wide margin (see
Slack).

Feedthrough pins
----------------

There are none. Every bus runs between the top and one copy, and no signal
enters one copy and leaves it for another or for the top's pins. A route
that had to cross a partition would pass above it on M7, which the
partition does not use, so it would need no pin either. The partition's LEF
therefore holds exactly the ports of its RTL (397 signal pins, with VDD and
VSS), and the four copies share one abstract.

Slack
-----

The slacks come from the routed netlists of both levels, with each level's
own extracted parasitics, the partition's once for every copy, and the top's
constraints in functional and shift mode, each corner in a session of its
own.

.. port-group-slack: begin buses

These slacks come from run ``signoff-03`` (top ``final.def`` e29d65bb1dc8,
partition ``final.def`` 9e50678c0912). A bus's slack is the worst over all
paths through its partition pins in all four copies.

===============  ==========  ========  =========  ==============
Bus              Setup (ps)  Where     Hold (ps)  Where
===============  ==========  ========  =========  ==============
``smp``          104.5       SS, func  12.4       FF, both modes
``ctl``          234.9       SS, func  81.3       FF, both modes
``cfg``          261.4       SS, func  64.6       FF, both modes
``dec``          280.0       SS, func  71.2       FF, both modes
``rst_n``        253.0       SS, func  98.4       FF, both modes
``mf``           457.9       SS, func  39.8       SS, both modes
``loop_cycles``  457.1       SS, func  61.4       FF, both modes
``scan_in``      51.0        SS, func  51.6       FF, both modes
``scan_out``     250.7       SS, func  39.3       FF, both modes
all paths        16.8        SS, func  6.8        FF, func
===============  ==========  ========  =========  ==============

The worst setup of the whole design, 16.8 ps at SS, runs from
``u_llr.term_2[45]`` to ``u_llr.low_3[123]``. The worst hold of the whole
design, 6.8 ps at FF, runs from ``mf_q[219]`` to
``u_combiner.pair_power[19]``. The tightest bus is ``smp``, with 12.4 ps of
hold at FF, from ``smp_i2[14]`` to ``u_ant2/u_ingress.sample_pipe[14]``.

.. port-group-slack: end buses

The samples' hold at the fast corner is the tightest of the buses, because
their minimum input delay is 0 and the path into a south copy holds only
the pin buffer, the hold buffers and a short wire.

Running the check
-----------------

``make flat-timing`` extracts each level's ``final.def`` whenever the DEF
is newer than its SPEF, then times every mode and corner, and writes the
table of all buses to ``build/flat/flat_timing.txt``. It ends with a count
such as ``40 passed, 0 failed``, and it fails when a row has negative
slack, a session stops or an input is missing. Pin it as you would the
layout steps, for example ``make flat-timing CPUS=12-14 THREADS=3``. Each
session takes about 15 s, and extraction takes about a minute for both
levels. OpenSTA's ``sta`` also runs the script. It took about 4 minutes for
functional mode at FF and gave the same slacks within 0.2 ps.

The slack table above, and the partition's port group table in the
physical design guide, are regenerated from those reports by
``tests/port_group_slack.py``. Give it the name of the run that the tables
should cite:

.. code-block:: sh

   python3 tests/port_group_slack.py --run flat-timing-02 --update doc/physical.rst doc/bus_plan.rst

It rewrites only the text between the ``port-group-slack`` comments, writes
both tables with the worst path of each bus to
``build/checks/port_groups.txt``, and ends with ``PASS`` or ``FAIL``.

==================  ====================  ======================================
Variable            Default               Use
==================  ====================  ======================================
``FLAT_SDC``        ``demap.sdc``         constraints of the top
``FLAT_MODES``      ``func shift``        values of ``SIGNOFF_MODE``
``FLAT_CORNERS``    ``ss ff``             library corners, one session each
``FLAT_DIR``        ``build/flat``        parasitics, reports and the table
==================  ====================  ======================================

Note that the port budgets count from the mean clock arrival at the top's
own registers, as in the top's sign-off. While the constraints are read, the
clock input inside each copy is cut, so that the partitions' registers stay
out of that mean. Without the cut the mean lies 17 ps later at the fast
corner, and the samples' hold reads 17 ps better than it is.

1.2 GHz grade
-------------

The grade ``demap_1g2`` keeps the nine buses, their widths and their stations
but one: the top registers the samples in a station of 256 registers
(``smp_station_i``, ``smp_station_q``) in the south strip above the sample
pins, and each partition's ingress register takes them one edge later. So
every bus but the reset and the scan hops now has a port register at both
ends, and the samples get the buses' budget of 500 ps. The partition's scan
inputs carry the top's 124 ps of wire around the south-west copy in their
budget. There are still no feedthrough pins.

The layers, buffers and longest bit come from ``flow/bus_layers.py`` on the
grade's routed top of run ``signoff-09`` (the buffer count is the most on one
bit, the longest the wire of that bit with the branches of shared nets):

===============  ===========================================  =======  =======
Bus              Layers (share of wire)                       Buffers  Longest
===============  ===========================================  =======  =======
``smp``, south   M4 53%, M3 16%, M2 14%                       up to 2  67 um
``smp``, north   M5 33%, M7 23%, M3 21%, M4 11%               up to 7  316 um
``ctl``          M6 40%, M5 26%, M7 21%                       up to 9  388 um
``cfg``          M6 39%, M5 25%, M7 17%, M4 12%               up to 8  583 um
``dec``          M6 39%, M5 30%, M7 15%                       up to 10 404 um
``rst_n``        M6 47%, M5 34%, M3 16%                       up to 4  385 um
``mf``           M5 50%, M7 21%, M3 16%                       up to 8  220 um
``loop_cycles``  M5 40%, M7 21%, M4 17%, M3 11%, M6 11%       up to 2  218 um
``scan_in``      M5 29%, M6 23%, M4 18%, M7 17%, M3 12%       up to 3  216 um
``scan_out``     M5 38%, M7 20%, M3 17%, M4 12%, M6 10%       up to 3  216 um
===============  ===========================================  =======  =======

Flat timing across both levels at 0.833 ns (``make GRADE=1g2 flat-timing``,
run ``signoff-09``), the worst over the four copies:

===============  ==========  ========  =========  ==============
Bus              Setup (ps)  Where     Hold (ps)  Where
===============  ==========  ========  =========  ==============
``smp``          141.5       SS, func  41.1       FF, both modes
``ctl``          188.0       SS, func  72.4       FF, both modes
``cfg``          125.2       SS, func  43.6       FF, both modes
``dec``          167.5       SS, func  70.1       FF, both modes
``rst_n``        223.7       SS, func  112.5      FF, both modes
``mf``           244.2       SS, func  39.2       FF, both modes
``loop_cycles``  389.3       SS, func  42.7       FF, both modes
``scan_in``      56.9        SS, func  27.4       FF, both modes
``scan_out``     150.1       SS, func  47.9       FF, both modes
all paths        22.8        SS, func  4.6        FF, func
===============  ==========  ========  =========  ==============

The samples gained 37 ps of setup over the 1.05 GHz block at a period 119 ps
shorter, since their path now starts at the station rather than at the
specification's 380 ps before the pins.
