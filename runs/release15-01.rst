release15-01: the counter clear of release 1.5 in metal on release 1.4's routed tops
====================================================================================

Release 1.5 clears SEQ_ERRORS and DROPS with their STATUS flags. The RTL
change (``eco/release-1.5.patch``) gives each counter the clear as a second
reset term, so the layout change re-uses each counter's own synchronous reset
logic: every pin of the counter's logic that reads the core reset is moved to
a new net that carries the reset or the clear. ``flow/counter_clear.py``
finds the pins and the clear's nets in the start's netlist, and
``flow/counter_clear.tcl`` (``make demap-release15``) wires them to spare
gates and routes only the changed nets. The starts are release 1.4's routed
tops of run ``signoff-07``, rebuilt byte for byte by the flow and copied by
``make demap-metal-start``. Figures are the flow's own (extracted wires)
unless a sign-off run is named.

Size and place
--------------

The clear is ``config_capture`` and the held configuration bit (108 for
SEQ_ERRORS, 107 for DROPS). The plan finds the held register by name, the
capture net as the one input that both flags' gates share beside the reset
tree, and the capture's active value by evaluating the flag's gate. Each
counter then needs one AOI21 (or an AOI22 with both B inputs on the reset)
for the low-active reset with the clear, not (reset or (held and capture)),
an inverter for the high-active copy, and a buffer for the pins within two
gates of a register. Pins three or more gates ahead of a register (the
counters' enables) take the AOI's output directly, since that path is the
longest.

=============================  =======================  =======================
item                           two lanes                one lane
=============================  =======================  =======================
reset pins moved, SEQ_ERRORS   19 (18 low, 1 high)      18 (15 low, 3 high)
reset pins moved, DROPS        19 (16 low, 3 high)      18 (16 low, 2 high)
shared nets gated              none                     1 (SEQ_ERRORS' enable,
                                                        NAND2 and inverter)
cluster (both counters)        ``spare_column_12``      ``spare_channel_west_3``
spare gates used               5: AOI21, AOI22, 2 INV,  9: AOI21, AOI22, BUF,
                               BUF                      2 INV, 4 NAND2
true-sense held bit, capture   existing inverters       2 NAND2 and INV as
                                                        inverters of the held
                                                        bits
new nets                       5                        9
existing nets rewired          7                        11
longest new connection         25.2 um                  50.7 um (held bit 107)
counter pin farthest from      23.3 um                  18.8 um
the cluster
=============================  =======================  =======================

The reach of the plan is 48 um. At one lane the two held bits lie in the
register file's corner, 45.5 um (bit 108) and 50.7 um (bit 107) from the
nearest cluster that also lies within reach of the counters, and no cluster
lies within 48 um of both. The DROPS held bit therefore joins 2.7 um beyond
the reach. It is a clk_reg to clk_core crossing under a 952 ps maximum
delay, with 315.9 ps of slack on the global routes, so the wire costs no
timing, and it stays a listed miss of the reach rule.

Slack of the new paths, slow corner, global routes, before detailed routing
(setup, hold at the fast corner):

====================================  ====================  ====================
net                                   two lanes             one lane
====================================  ====================  ====================
SEQ_ERRORS low-active reset           +115.6, +118.8 ps     +70.1, +160.6 ps
SEQ_ERRORS high-active reset          +115.6, +120.2 ps     +223.2, +170.4 ps
SEQ_ERRORS buffered near pins         +207.6, +118.8 ps     +247.1, +160.6 ps
SEQ_ERRORS gated enable               --                    +70.1, +137.6 ps
DROPS low-active reset                +112.4, +100.8 ps     +116.8, +160.9 ps
DROPS high-active reset               +182.4, +138.5 ps     +116.8, +167.9 ps
held bits (crossing, max delay)       --                    +313.2, +315.9 ps
====================================  ====================  ====================

After detailed routing and extraction the tops read +15.7 ps setup and
+6.0 ps hold at two lanes (release 1.4's flow: +15.6 and +6.0 ps) and
+36.9 and +16.1 ps at one lane (unchanged).

Rounds
------

=====  ==============================================================  ==================
round  change                                                          two-lane SS setup
=====  ==============================================================  ==================
1      clear as NOR2 of held and capture, reset nets by NOR2 and INV   -91.8 ps
2      clear in one OAI21 with the inverted capture                    -80.9 ps
3      AOI21 on the true-sense held bit and capture, pins split by     +15.7 ps
       depth, a buffer for the near pins
4      as 3, only the pins that a sample of states needed moved        +15.7 ps
5      as 3, every reset pin moved                                     +15.7 ps
=====  ==============================================================  ==================

In round 1 the worst path ran from ``u_banks.holdoff[0]`` through the
capture's AND tree (855 ps at its inverter's input) and three spare gates
into DROPS' enable, which lies four gates ahead of the registers. The
capture comes too late for a three-gate clear. The AOI takes the capture
before its inverter and the held bit from an inverter that the register
already drives, so the enable is one spare gate from the capture.

Round 4 moved only the reset pins nearest to the registers, as many as a
sample of 2,000 random states needed to read 0 under the clear. It left
DROPS' AND3 ``remap8407`` (five gates ahead) on the old reset, which holds
the count when it is saturated, a state that random samples never reach.
The project's proof against the patched RTL ended without an answer
(``INCONCLUSIVE``, no relation found, after 600 s) rather than with a
difference, and a trial sign-off run named it: ``equiv`` failed on 12 DROPS
registers, and ``gatesim`` failed the saturated clear test of the patched
bench (``DROPS read 000080e9 with SEQ_ERRORS 0000011c, expected 24 more``).
Round 5 moves every reset pin of the counter's own logic, so the clear acts
exactly as the reset does, and both proofs pass in 29 s
(``tests/equivalence.sh demap --eco``, ``EQUIVALENT``). The four clear tests
of the patched bench pass on the round 5 netlist at gate level.

Routing layers
--------------

Rerouted nets that the change did not touch (neighbours that the detailed
router ripped up), round 4:

=========  ===================================  ====================================
layers     two lanes                            one lane
=========  ===================================  ====================================
M2-M3      25, two clock leaf nets among them   6, a clock leaf and a clk_reg branch
M2-M4      0                                    4, one gated clock leaf
M2-M5      0                                    1
M2-M7      0                                    1
=========  ===================================  ====================================

Each routed with 0 violations. The change routes on M2 to M4
(``COUNTER_CLEAR_LAYERS``), the fewest layers on which the two-lane top
routes without a neighbour rerouted. With round 5 the neighbours are 2
signal nets at two lanes (``_000090_``, ``net1344``) and 4 at one lane
(``_011553_``, ``_012200_``, ``net8380`` and the gated clock leaf
``clknet_leaf_4__010540_``). The nets whose old wires are taken out run on
M5 and M6 as well, so those layers change too (see the mask layers below).

Rerouted nets, as sign-off's frozen check counts them against release 1.4:
14 at two lanes (5 new, 7 rewired, 2 neighbours) and 24 at one lane (9, 11
and 4). The goals in ``signoff/demap_r15.toml`` and
``signoff/demap_1l_r15.toml`` allow the script's own list (12 and 20 nets)
plus 5 neighbours, 17 and 25. The run below still had 19 at two lanes,
which was tightened to 17 after it; its 14 nets meet both.

The LLR station
---------------

The two-lane top's worst paths run from ``llr_ready`` into the LLR station.
The change script times them before and after the change and lists their
nets. None of the 100 nets on the 20 worst paths of each check and corner
(176 at one lane) is among the changed ones.

=================  ==================  ==================
llr_ready paths    two lanes           one lane
=================  ==================  ==================
SS setup           +15.6 to +15.7 ps   +51.1 to +51.0 ps
FF setup           +215.1 ps           +229.2 ps
SS hold            +68.2 ps            +51.7 to +51.8 ps
FF hold            +32.0 ps            +33.9 ps
=================  ==================  ==================

Sign-off and own steps
----------------------

``tests/release15.sh 2 build 10-12 0-5 -`` and ``tests/release15.sh 1
build/lanes1 13-14 6-9 -``, with ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``, ran
side by side in a clone at commit ``15a738a``, on the release 1.4 levels of
the build folder. The flow rebuilds those byte for byte from run
``signoff-07`` (its commit ``59590b9`` and ``15a738a`` share every flow and
RTL file of release 1.4), and the change's stage found its inputs' stamps
unchanged, so the run signed off the change made above. Sign-off reads the
partitions' reports of run ``signoff-07``.

==========================================  ==========================  ==========================
step                                        two lanes                   one lane
==========================================  ==========================  ==========================
equivalence, changed netlist to patched     EQUIVALENT, 29 s            EQUIVALENT, 29 s
RTL
floorplan check with the used spares        passed                      passed
mask layers                                 M2 to M6, V1 to V5; no      M2 to M7, V1 to V6; no
                                            layer below M1              layer below M1
pin file, SLVT share                        passed, 6.7%                passed, 6.1%
patched bench, both simulators              26 passed                   24 passed
scan shift                                  21 passed                   21 passed
four-state reset                            7 passed                    7 passed
gate-level workload, back-pressure          2.00 REs per cycle,         1.00, 28, 21
                                            latency 28, loop 21
gate-level clear runs (4)                   passed                      passed
flat timing                                 40 passed; +23.5 ps setup   40 passed; +40.5 ps,
                                            (SS), +5.5 ps hold (FF)     +8.0 ps
views                                       written                     written
block SDC check against release 1.4's       failed, 0 of 6              failed, 0 of 6
hand-off SDC
sign-off (recorded)                         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
spare activity with the used spares         passed; 5 of 5 used         passed; 7 of 9 used
                                            spares toggle               spares toggle
release run                                 SIGNOFF PASS, 31 checks     SIGNOFF PASS, 31 checks
==========================================  ==========================  ==========================

Each script ended with ``17 passed, 1 failed`` after 2 h 16 min. From the
two-lane sign-off log and report:

::

  PASS  frozen       7 of 7 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 442 s
  PASS  gatesim      24 of 24 items passed, 1509 s
  PASS  drc          3 of 3 items passed, 3766 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS demap-r15: 30 passed; not applicable: antenna, rebuilt, faults, record
  goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0),
         nets_rerouted 14 (at most 19, since tightened to 17)

The release runs gave ``SIGNOFF PASS demap-r15: 31 passed`` and
``SIGNOFF PASS demap_1l-r15: 31 passed`` (the record check compares the
figures there).

Sign-off figures: setup +23.9 ps and hold +6.8 ps at two lanes (release
1.4: +24.1 and +6.7 ps), +48.1 and +14.7 ps at one lane (+48.1 and
+14.6 ps); 377.7 and 217.9 mW; drop 0.97% and 1.11%, 1.13% and 1.36%;
mutants 29/30 and 20/20, 27/30 and 19/20; frozen: 0 cells added, removed,
resized or moved, 14 and 24 nets rerouted, M8 and M9 unchanged.

The block SDC check compares the hand-off SDC with the project's on the
routed top to within 0.002 ps. The change moves the mean register clock
arrival, from which the budgets count, by up to 1.2 ps, and the port
figures differed by up to 2.4 ps at one lane and 0.9 ps at two, partly through the gated clock leaf that the router rerouted and
partly through coupling to the new wires. Release 1.5 therefore got its
own hand-off SDC after the run (``make block-sdc-check BLOCK_SDC_WRITE=1
BLOCK_SDC_NAME=demap_r15_block``, and ``demap_1l_r15_block`` at one lane):
6 of 6 mode and corner pairs agree at each lane count, commit ``1e1a274``.

Run release15-02
----------------

``tests/release15.sh`` ran again at commit ``3b6429b``, with release 1.5's
hand-off SDC and without the release runs (``SIGNOFF_RELEASE=0``), side by
side on the same cores, in 62 min. Every step passed at both lane counts
(``17 passed, 0 failed`` each): the block SDC check agreed at 6 of 6 mode
and corner pairs, and sign-off gave ``SIGNOFF PASS demap-r15: 31 passed``
and ``SIGNOFF PASS demap_1l-r15: 31 passed``, its record check comparing
the figures of run ``release15-01``. The spare activity check reported the
spare gates left per region from the workload: column 403, south 102,
channel_west 68 and channel_east 17 at two lanes.

Checks seen failing
-------------------

- ``flow/check_floorplan.py --used`` with the list of used spares one short
  (``spare_column_12_invx1_2`` left out): ``FAIL spare ties ... inputs
  elsewhere: spare_column_12_invx1_2/A; outputs connected:
  spare_column_12_invx1_2/Y``.
- ``tests/spare_activity.py --used --netlist`` with the same short list, on
  the workload activity of run ``signoff-07``: ``FAIL 5 spares drive a net in
  final.v, every one listed as used; not listed: spare_column_12_invx1_2``.
- ``flow/mask_layers.py`` on a one-inverter layout and a copy with a box
  added on Active: ``FAIL front-end layers unchanged; changed: 11/0 Active
  drawing`` (exit 1). With the box on M3 instead it passes and names M3, and
  with the layout against itself it names no layer.
- Sign-off's ``equiv`` and ``gatesim`` on round 4, above.

Not checked
-----------

- The plan's sampled evaluation is no proof: it passed round 4, which was
  wrong. The equivalence proof and the gate-level clear tests are the checks
  that count.
- The forced values of shared nets under reset are also taken from samples.
  The one shared net (one lane) is an AND with the reset, so its value is
  exact, and the proof covers it.
