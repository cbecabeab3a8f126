demap-grid-01: partition supply pins cut under the top's straps, and a denser upper grid
========================================================================================

``demap-signoff-02`` failed static drop at the top with 5.93% on VDD at
``u_ant1`` and 3.98% on VSS at ``u_ant3``, against 2.5%. The partitions draw
about 119 mW each, 488 mW of the top's 525 mW, so the top's grid above M6 is
mostly a feed for four blocks of about 3.9 W/mm2.

Cause
-----

The drop analysis feeds each supply pin shape's share of a partition's
current in at the middle of that shape. The partition's 33 M6 pins of each
net ran its full width, so its whole current entered on one line down the
partition's middle, under one M7 pair. That strap carried about 165 mA
along 177 um between M8 straps 20 um apart. The north copies also lay up to
20 um beyond the last VDD M8 strap and bump row, since both started at the
south edge on a 20 um and 40 um pitch and the copies reach the core's north
edge.

Fix
---

- The partition's grid stage cuts each M6 supply pin into pieces 2.16 um
  long, every 10.8 um about the partition's middle (495 VDD and 505 VSS
  pieces). The M6 straps stay whole. The pieces are symmetric about the
  middle, so the mirrored copies land on them too.
- The top lays its M7 pairs every 10.8 um about each partition's middle, so
  that one pair stands on every column of pieces, and the column between
  the partitions has ten pairs of its own. The two M7 bands kept free for
  the north samples are gone, since the routed top of ``demap-signoff-02``
  used M7 in them only for short hops in the channel and the south strip
  (117 of 6,521 M7 segments, none over a partition).
- M8 and M9 carry a 1.6 um strap of each net every 10 um instead of every
  20 and 40 um, which puts a strap of each net within 6 um of every core
  edge.
- The bump count stays at 219. Each rail has a bump column every 40 um, and
  neighbouring columns are staggered by 20 um in y, so that no core edge is
  more than 20 um from a bump row.

The partition's own drop, fed over its pieces, rose from 0.25% and 0.29%
to 0.28% and 0.31% (limit 0.5%, ``signoff run signoff/antenna.toml
--only grid,ir,routing,lvs`` on the trial build, all four passed).

Attempts
--------

Each attempt was built to placement and solved by the router's own drop
analysis (``flow/drop_estimate.tcl``) with the power of each instance from
``demap-signoff-02``, 119.07 mW for each partition and the kit's sheet
resistances. The estimate read 36.1 mV where sign-off read 41.5 mV on the
routed layout of the same grid.

======  =============================================================  =========  =========
Trial   Change                                                          VDD (mV)   VSS (mV)
======  =============================================================  =========  =========
base    grid of ``demap-signoff-02``                                    36.1       16.2
a1      pin pieces, M7 pairs on them, no bands                          34.7       12.2
b1      a1 with M9 every 20 um, a bump on every M9 strap (417)          20.4        8.8
b2      b1 with M8 and M9 shifted to the core edges (428 bumps)          5.4       12.6
b3      M8 and M9 every 10 um, 438 bumps                                 4.5        4.5
b4      M8 and M9 every 10 um, 219 staggered bumps                       8.4        9.2
======  =============================================================  =========  =========

Trial b3 doubled the bumps and put a VDD bump 7 um from a VSS bump, which a
bump pitch cannot take, so b4 was kept.

The contribution of each layer was read by setting its resistance near
zero and solving again (worst drop in mV):

======  ======  ==========  ==========  ==========  ==========  ==============
Trial   Net     All         M9 at 0     M8 at 0     M7 at 0     V6 to V8 at 0
======  ======  ==========  ==========  ==========  ==========  ==============
base    VDD     36.1        25.8        30.3        12.8        35.2
b4      VDD     8.4         4.0         4.0         5.1         7.8
base    VSS     16.2        13.5        11.7        11.1        15.6
b4      VSS     9.2         4.0         3.9         5.6         8.6
======  ======  ==========  ==========  ==========  ==========  ==============

Setting M6 to zero left 27.6 mV on VDD in the base grid and 8.3 mV in b4.

Sign-off
--------

The b4 grid was routed to GDS (``make demap-finish`` on the trial build)
and judged by sign-off's grid and drop checks alone::

  signoff run signoff/demap.toml -D build=TRIAL --only grid,ir

  PASS  grid
  drop/VDD  0.99143 % (at most 2.5), 6.94 mV at clkbuf_leaf_81_clk_core (275.4, 198.99)
  drop/VSS  0.96343 % (at most 2.5), 6.74 mV at clkbuf_leaf_59_clk_core (237.222, 107.46)

The worst points are now clock buffers of the top, no longer a partition.
The trial build used a working copy of the RTL, so only these two checks
were read from it. The whole sign-off of this grid is in the final run.
