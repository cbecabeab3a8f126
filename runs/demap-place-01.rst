demap-place-01: first top placement and the LLR station
=========================================================

The first placement of the top ran on a provisional partition abstract,
written from the placed partition at 197.424 x 177.120 um (die 466.128 x
376.920 um, column 68.7 um at 60%). The LLR output station was placed
freely. Its registers spread from the column to the south strip under
``u_ant2`` (x 261 to 378 um, y 2 to 191 um), and the port paths failed:

==================================  =========  =========  =============
Run                                 WNS (ps)   TNS (ns)   Overflow
==================================  =========  =========  =============
station free                        -130.6     -26.2      not run
station in the south strip          -51.5      -1.3       5752 tracks
station in the east channel         -304.2     -32.4      4527 tracks
strip, rest of strip blocked        -149.9     -14.3      18561 tracks
==================================  =========  =========  =============

Worst path of the free run::

    Startpoint: llr_ready (input port clocked by clk_core)
    Endpoint: u_station.skid_data[96]$_DFFE_PP_
    -130.6   slack (VIOLATED)

``llr_ready`` has a 475 ps input budget and enables all 290 station
registers. A region over the LLR pins in the south strip held the station
together, and the worst path moved into the LLR unit (``u_llr.scale_2`` to
``u_llr.low_3``, an 11-bit product and sum in one cycle, -51.5 ps). In the
east channel, as the plan first had it, the outputs missed by 304 ps: no
buffer can stand over ``u_ant2`` on the 180 um way down to the pins. Soft
blockages over the rest of the south strip pushed logic into the channels,
which then overflowed, so they were dropped. The station stays in the strip.

The global route overflow of the kept run lay in the south strip, at the LLR
pins and at the south end of the column, where chain 2 crosses the pins of
chain 3 and the strip held logic. Detailed routing and the clock tree were
not run.
