antenna-place-01: channels and strip from the SRAM interface
============================================================

The first placement of the antenna partition came out at 40.2% utilization,
because the three SRAM channels were set to 18 um and at least 20 um of logic
was kept east of the cluster. The channels are now sized by the floorplan
script from the netlist: every SRAM input gets five hold buffers (BUFx2) and
every read output its first read mux level, and the four SRAMs that face a
channel must fit its rows at 30% density. The strip east of the cluster takes
what is left of the area at 62%. A global route (``7_groute``) was added after
placement to judge the narrow channels.

The SRAM interface of the RTL is shared. All 13 SRAMs take one write word,
one row address and one write enable, and their outputs meet in a 13 to 1
AND-OR mux ahead of the one read capture register. The channels therefore
hold the first mux level, the fan-out buffers and the hold buffers, while the
registers sit with the datapath.

Channel densities of 60, 50, 40, 30 and 20% were compared (channels of 6.2
to 10.6 um). The die stays 172.368 x 177.120 um in every case, since only
the split between channels and strip changes.

==========================  ========  =========  =========  =========  =========
Figure                      18 um     50%        40%        30%        20%
==========================  ========  =========  =========  =========  =========
channel (um)                18.000    6.642      7.344      8.424      10.638
logic strip (um)            20.0      29.070     26.964     23.724     17.082
die width (um)              197.424   172.368    172.368    172.368    172.368
utilization (%)             40.2      61.5       61.5       61.5       61.5
placed WNS (ps)             -35.1     -16.3      -327.8     -2.4       -17.6
routed-estimate WNS (ps)    not run   -87.8      -506.7     -97.5      -62.0
edges over capacity         not run   95         68         51         67
==========================  ========  =========  =========  =========  =========

30% was kept. Key lines of the kept run::

    report: SRAM channel, pin edge to pin edge (um): 8.424
    report: logic strip (um): 23.724
    report: utilization (%): 61.5
    report: setup WNS -2.4 ps, TNS -6.2 ps
    [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (106.0, 80.9) (108.3, 83.2) um: 105% of what detailed routing can fill; 0.3% of the die is above 100%.

The global route is not yet free of overflow. 40 of the 51 edges are on M6,
one track over the capacity left after the 25% reserve, in the gcells just
inside the SRAM pin edges, mostly beside the read data pins. Synthesis groups
the 13 read outputs into AO332 cells differently for each bit (bit 15 takes
SRAMs 2, 3 and 4, bit 100 takes 3, 4 and 5), so many first-level mux cells
take outputs from two channels, and their wires cross a back-to-back SRAM
pair on M6, the only horizontal layer over the macros. More congestion
rounds (100) changed nothing, and soft placement blockages over the thin
rows above and below the cluster left 46 to 88 edges and cost 120 ps of
WNS, so they were dropped. The 40% run shows that placed timing still varies
by several hundred picoseconds between outlines of the same area.

Not checked: detailed routing, hold repair (the hold buffers exist only as
area in the channel budget), the clock tree and sign-off's early check on the
new placement. The slot order of the SRAMs and the read mux structure are
the open levers against the remaining overflow.
