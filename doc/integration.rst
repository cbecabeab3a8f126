Adrift-DEMAP integration guide
==============================

``demap`` is a hard block of 452.304 x 376.920 um (run ``signoff-07``)
in the ASAP7 kit. It holds four copies of the hardened partition
``antenna``, the top logic and four SRAMs, and it runs its datapath on
clk_core at 1.05 GHz. The samples
from the FFT/beam block and the LLRs to the fronthaul framer meet it on its
south edge, and the register port, the resets, both clocks and scan on its
west edge. Signals use M1 to M7 and the supply grid M8 and M9, so no
chip-level wire can cross the block. The behaviour is defined in
*Adrift-DEMAP specification* and the ports and registers in *Adrift-DEMAP
interface*. This guide gives what you need to place, clock, power,
constrain and test the block. The one-lane derivative ``demap_1l``, which
has the same interface on a smaller outline, and the 1.2 GHz grade
``demap_1g2`` (from release 1.6), which replaces the block in place at a
clk_core period of 0.833 ns, are described at the end.

The block and the derivative are signed off as release 1.7 in run
``signoff-10``, one whole ``make signoff`` in a fresh clone, and the grade
in run ``signoff-12``, after a clock slew ECO on its routed top that made
one leaf buffer of the LLR station a BUFx8 (its worst clock pin went from
60.399 to 47.398 ps at TT, against 60 ps). Release 1.7 lays every level out
again from RTL that holds release 1.5's counter clear in every product, the
grade included, carries each transfer's L_N with the transfer, and drops a
SLOT write that is pending when the register file sees a core reset (see
Slot counter and Noise estimator in *Adrift-DEMAP specification*). Its
outlines, pin files, bumps and timing budgets are those of release 1.4 and,
for the grade, 1.6, and its hand-off SDC is written from the new layouts
(see Views). It uses no spare cell. Release 1.7's figures are in the README,
``runs/signoff-10.rst`` and ``runs/signoff-12.rst``. Every other figure below names the run that
produced it.

Before release 1.7, the block was signed off as release 1.5, together with
the derivative. In run ``signoff-08``, which ``make signoff`` built from an empty build folder,
release 1.4's four levels and both release 1.5 tops give SIGNOFF PASS, and
a release run of each (``signoff run --release``) passed on the same
layouts. Release 1.4's figures are those of run ``signoff-07``, which the
later run gave again. ``signoff/pending``
lists no item. Every figure below names the run that produced it, and the
records are in ``runs/``.

Release 1.5 changes the function of two registers (see Event counters) by a
metal-only change on release 1.4's routed tops of both lane counts. Its
changed tops give SIGNOFF PASS in run ``signoff-08``, one whole ``make
signoff`` from an empty build that made release 1.4 and then the change,
with the frozen check against release 1.4 (see Spare cells and metal-only
changes); run ``release15-01`` records the change itself. Its pins,
outline, pin files, partitions, grid and bumps are release 1.4's, and so
are its timing budgets, while its hand-off SDC numbers moved by up to
1.2 ps (see Views).

Release 1.4 has the function of releases 1.2 and 1.3, and the netlists that
synthesis writes are byte for byte release 1.3's. Its layouts add spare
cells and decap to the base layers of every level (see Spare cells and
metal-only changes), so the layouts and the timing figures differ from
release 1.3's. Its pins, outline, pin file, partition places and channels,
grid and bumps are those of releases 1.0 to 1.3, and the timing budgets
below hold for all five.
Figures of run ``signoff-03`` below are release 1.0's layout, which release
1.1 kept.

Pins
----

All 521 signal pins lie on the south and west edges. The pin file
``doc/pins.txt`` gives each pin with its direction, edge, layer, position
and size. It is generated from the routed top's ``final.def`` by
``flow/pin_file.py``, which also checks the layout against the fixed south
order and against ``flow/top_pins.txt``, from which the flow places the
pins. The positions below are those of the routed top of run
``signoff-03``, and no pin has moved since run ``demap-signoff-02``. Every
pin shape is 0.024 um wide and reaches 0.24 um into the die.

The neighbours' floorplans are frozen, so the south pins keep their order
from the west corner: chains 0 to 3 with I before Q, each bus LSB first,
then the sample tag and valid, then the LLR bus with its tag, valid and
ready. They lie on M5 at a pitch of 0.48 um.

===============  ====  =====  ================  ==============================
Bus              Pins  Dir    Bit 0 at x (um)   Neighbour
===============  ====  =====  ================  ==============================
``smp_i0``       32    in     108.684           FFT/beam block
``smp_q0``       32    in     124.044           FFT/beam block
``smp_i1``       32    in     139.404           FFT/beam block
``smp_q1``       32    in     154.764           FFT/beam block
``smp_i2``       32    in     251.964           FFT/beam block
``smp_q2``       32    in     267.324           FFT/beam block
``smp_i3``       32    in     282.684           FFT/beam block
``smp_q3``       32    in     298.044           FFT/beam block
``smp_tag``      12    in     313.404           FFT/beam block
``smp_valid``    1     in     319.164           FFT/beam block
``llr_data``     128   out    319.644           fronthaul framer
``llr_tag``      16    out    381.084           fronthaul framer
``llr_valid``    1     out    388.764           fronthaul framer
``llr_ready``    1     in     389.244           fronthaul framer
===============  ====  =====  ================  ==============================

The 106 west pins lie on M4 at a pitch of 0.096 um from y = 188.268 um to
198.348 um, in this order from the south: ``reg_req``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``, ``rst_reg_n``,
``rst_core_n``, ``clk_reg``, ``clk_core``, ``scan_en``, ``scan_in`` and
``scan_out``.

To check a layout and its pin file, or to write the file again after a
new routed run, you run:

.. code-block:: sh

   python3 flow/pin_file.py build/demap/final.def
   python3 flow/pin_file.py build/demap/final.def --write

Both end with ``PASS`` or ``FAIL`` and exit with 1 on a failure. The second
writes ``doc/pins.txt`` only when every check passes, and says whether any
pin moved.

Clocks
------

Both clocks come from outside the block. The block has no PLL, divider or
generated clock, and it builds its own tree for each clock from its pin.
The sample and LLR interfaces are synchronous to clk_core, so the FFT/beam
block and the framer must run on the same clock, balanced at their
registers with the block's registers. clk_reg belongs to the register
master and is asynchronous to clk_core.

=========  =========================  ===========  ===================  ===================
Clock      Period                     Uncertainty  Insertion delay      Pin
                                      setup, hold  SS, TT, FF (ps)
=========  =========================  ===========  ===================  ===================
clk_core   0.952 ns (1.05 GHz)        30, 8 ps     450, 332, 264        west, y = 196.524
clk_reg    5.0 ns (200 MHz)           150, 8 ps    265, 193, 151        west, y = 196.428
=========  =========================  ===========  ===================  ===================

The insertion delay is the late clock arrival from the pin, with the on-chip
derate, at the register nearest the mean arrival of the top's registers.
These are the functional-mode arrivals that release 1.7's hand-off
constraints take (see Views). In shift mode both clocks run at 10 ns with
a setup uncertainty of 30 ps. The configuration and status handshakes
assume that a clk_reg period is at most 20 clk_core periods.

Resets
------

Both resets are active low and asynchronous at the pins. Each is released
through a two-register synchronizer in its own domain and then acts as a
synchronous reset, so its clock must run while it is held. The constraints
bound each reset pin's path to one period of its clock and waive its hold
check, so you can drive it from any domain.

==============  ===========================================  ===============
Reset           Minimum low time                             At nominal
                                                             clocks
==============  ===========================================  ===============
``rst_core_n``  16 clk_core cycles and 2 clk_reg cycles      15.2 ns
``rst_reg_n``   16 clk_reg cycles                            80 ns
==============  ===========================================  ===============

After ``rst_core_n`` rises, the block drops samples until the core holds
the register values again (about 20 clk_reg cycles) and the next symbol
start has arrived. A register reset alone leaves the core running. What
each reset clears is listed in *Adrift-DEMAP interface*, section Resets.

Boundary budgets
----------------

The constraints give each interface a share of its clock period outside
the block. Every budget counts from the mean clock arrival at the block's
registers, not from the clock pin, so a chip-level tree that balances the
block's registers with the neighbours' registers leaves the outside delay
to the neighbour's clock-to-output and wire. The hand-off constraints (see
Views) restate the budgets against the clock pin. All minimum delays are 0,
and every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 10 fF.

=====================================  =========  ========  ==============  ============
Ports                                  Clock      Dir       Outside, func   Shift mode
=====================================  =========  ========  ==============  ============
``smp_*`` (samples, tag and valid)     clk_core   in        380 ps          3 ns
``llr_data``, ``llr_tag``,             clk_core   out       475 ps          3 ns
``llr_valid``
``llr_ready``                          clk_core   in        475 ps          3 ns
``reg_req``, ``reg_we``,               clk_reg    in        2.25 ns         3 ns
``reg_addr``, ``reg_wdata``
``reg_rdata``, ``reg_ack``             clk_reg    out       2.25 ns         3 ns
``scan_in[7:0]``, ``scan_out[7:0]``    clk_core   in, out   476 ps          3 ns
``scan_in[8]``, ``scan_out[8]``        clk_reg    in, out   2.5 ns          3 ns
=====================================  =========  ========  ==============  ============

``scan_en`` is held constant in each mode, so it is not timed. It must
settle before the next clock edge whenever the test controller switches
between shift and capture.

With these budgets release 1.7's routed top leaves 47.8 ps of setup at SS
and 10.5 ps of hold at FF over all its paths and both modes, as timed by
``make block-sdc-check`` with the project's constraints. The sample inputs
had the least hold of the buses in flat timing in run ``signoff-07`` (5.5 ps
at FF),
because the minimum input delay of 0 leaves those paths
only the pin buffer and a short wire. The neighbour must therefore not
change a sample before the clock edge at the block's registers.

Scan
----

The block has nine scan chains. Chains 0 to 7 shift on clk_core and run
from their ``scan_in`` pin through the matching chain of ``u_ant0``,
``u_ant1``, ``u_ant3`` and ``u_ant2``, and then through the top's own
clk_core flops to the ``scan_out`` pin. Chain 8 holds the top's clk_reg
flops. Every scan flop has an inverting output alone, so a chain with an
odd number of flops inverts the data.

=============  =========  ==================  ===============  ======  =========
Chain          Clock      Partition flops     Top flops        Total   Inverts
=============  =========  ==================  ===============  ======  =========
0, 1, 3, 4, 6  clk_core   4 x 854             1,571            4,987   yes
2, 5           clk_core   4 x 854             1,572            4,988   no
7              clk_core   4 x 855             1,572            4,992   no
8              clk_reg    none                358              358     no
=============  =========  ==================  ===============  ======  =========

The chains are those of run ``signoff-07`` (``scan_chains.txt`` of each
level), with the lengths of every earlier release. The spare flops are in
no chain. ``tests/scan_shift.py`` shifts a pattern through every chain of a
routed netlist, and in run ``signoff-07`` it passed on both levels (20 and
21 checks). To shift, you hold ``scan_en`` at 1 and run both
clocks at 10 ns (100 MHz), so a full load of the longest chain takes 4,992
cycles (49.9 us). Clock gates take ``scan_en`` on their test
enable, so every register shifts. Capture runs with ``scan_en`` at 0 under
the functional constraints. No chain ends on a synchronizer's first stage.

Supplies and bumps
------------------

The block has one supply, VDD with its ground VSS, shared by the logic and
the SRAMs. There is no other power domain and no power switch. The kit's
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and
the static drop is analysed at 0.70 V.

The supply enters at 219 bumps, each where an M9 strap crosses an M8 strap
of its own net, and each lands on 1.6 x 1.6 um of M9. Each rail has a column
of bumps every 40 um with a bump every 40 um, and neighbouring columns of a
rail are staggered by 20 um in y. A VDD bump is at least 15 um from a VSS
bump.

====  =====  ===========================  ==========================
Net   Bumps  x (um)                       y (um)
====  =====  ===========================  ==========================
VDD   60     9.08 + 80 k, k = 0 to 5      9.08 + 40 j, j = 0 to 9
VDD   54     49.08 + 80 k, k = 0 to 5     29.08 + 40 j, j = 0 to 8
VSS   60     24.08 + 80 k, k = 0 to 5     4.08 + 40 j, j = 0 to 9
VSS   45     64.08 + 80 k, k = 0 to 4     24.08 + 40 j, j = 0 to 8
====  =====  ===========================  ==========================

The grid stage writes the bump list to ``build/demap/bumps.txt`` (net,
layer, x and y) and, for the sign-off, to ``build/demap/power_sources.toml``.
The list above is that of run ``signoff-03``. The grid and its bump pattern
were derived in run ``demap-grid-01`` (see *Adrift-DEMAP physical design*,
section Power grid and bumps).

Power and current
~~~~~~~~~~~~~~~~~

=========================================  ==================  ===============
Figure                                     Value               Run
=========================================  ==================  ===============
block power, TT                            377.7 mW            ``signoff-07``
four partitions                            323.7 mW            ``signoff-07``
one partition                              80.9 mW             ``signoff-07``
current per rail at 0.70 V                 540 mA              ``signoff-07``
current per partition                      116 mA              ``signoff-07``
mean current per bump, VDD and VSS         4.7 and 5.1 mA      ``signoff-07``
largest grid segment current, VDD and VSS  5.3 and 3.3 mA      ``signoff-06``
static drop, VDD and VSS                   0.97% and 1.11%     ``signoff-07``
                                           (6.8 and 7.8 mV)
static drop inside a partition, VDD, VSS   0.36% and 0.28%     ``signoff-07``
=========================================  ==================  ===============

The power is computed at TT with the switching activity of the testbench's
sustained workload, which takes two REs in every cycle. Every SRAM adds a
fixed 4.0 mW to it, 224 mW over the block, as the limits take each SRAM at
full access for the power map. Release 1.3 drew 377.0 mW (run
``signoff-06``), release 1.2 378.0 mW (run ``signoff-05``) and release 1.1
526.5 mW (run ``signoff-04``). The spares add 0.14 mW, almost all the spare
flops' clock power, and sign-off counts no power for the decap, which has
no Liberty view. The largest grid segment currents were read in run
``signoff-06`` and not again. The current per
rail is the power over 0.70 V, and the current per bump assumes that the
bumps share it evenly. They do not. Most of the current is drawn in the
partitions, so the bumps over them carry more. The specification allows 3%
of static drop per rail, 2.5% in the top and 0.5% in each partition, and
both levels meet it. The grid of run ``demap-signoff-02`` read 5.93% on VDD
and 3.98% on VSS at the top. The present grid was derived in run
``demap-grid-01``, whose routed trial read 0.99% and 0.96%.

Views
-----

``make views`` writes the hand-off views of the routed levels into
``build/views`` and lists them at the end. It reads ``build/antenna`` and
``build/demap`` but never rebuilds a level, so you build both levels to GDS
first. A view is written again when the checksum of one of its inputs
changes. To take the layouts of another build folder, you set ``BUILD`` on
the command line. The views of run ``signoff-03`` took 8 min 10 s on one
thread.

Release 1.5's views come from the changed top: ``tests/release15.sh`` runs
``make views VIEWS_TOP_DIR=BUILD/demap_r15 VIEWS_DIR=BUILD/views_r15
BLOCK_SDC_NAME=demap_r15_block`` (``demap_1l_r15_block`` at one lane). The
partition's views are release 1.4's. The change moved the mean register
clock arrival that the port budgets count from by up to 1.2 ps, so release
1.5 has hand-off SDC of its own (``constraints/demap_r15_block_*`` and
``constraints/demap_1l_r15_block_*``), written and checked on the changed
tops with ``make block-sdc-check BLOCK_SDC_WRITE=1``.

=====================  =====================================  ==============================================
View                   Files                                  How it is made
=====================  =====================================  ==============================================
block GDS              ``demap.gds``                          copy of the top's ``final.gds``, into which
                                                              the partition's ``final.gds`` was merged
block LEF              ``demap.lef``                          abstract of the routed top: outline, signal
                                                              pins and obstructions on the routing layers
block Liberty          ``demap_ss.lib``, ``demap_tt.lib``,    timing model of the routed top in functional
                       ``demap_ff.lib``                       mode, one corner a session, with the
                                                              partitions by their own views of that corner
                                                              and the top's wires by its parasitics
netlists               ``demap.v``, ``antenna.v``             copies of each level's ``final.v``, with the
                                                              scan chains stitched
parasitics             ``demap_ss.spef``, ``demap_tt.spef``,  extracted from each level's ``final.def``,
                       ``demap_ff.spef``, and the same for    one file per level and corner
                       ``antenna``
constraints            ``demap_func_ss.sdc`` to               copies of the stand-alone hand-off
                       ``demap_shift_ff.sdc``, one per mode   constraints
                       (func, shift) and corner (SS, TT, FF)  ``constraints/demap_block_MODE_CORNER.sdc``
=====================  =====================================  ==============================================

The Liberty views are written without ``set_driving_cell``, because the
model would count the driver's delay into every arc, and your own timing
adds your drivers. The kit's extraction rules hold one RC corner, so the
three parasitics files of a level carry the same wires. They are kept apart
so that a rule set with more corners changes no name.

The project's own constraints (``constraints/demap.sdc``) count the budgets
from the register that sits nearest the mean clock arrival, which the
sign-off's helper finds in the layout. The hand-off constraints give the
same budgets as plain numbers against the clock pin. Each is the budget plus
(for an input) or less (for an output) that register's clock arrival at the
corner, so there is one file for each mode and corner, and you pick the one
of the corner you time. ``make block-sdc-check`` times the routed top with
both sets at every mode and corner, and they must agree on the worst slack
and the number of endpoints of every path group and port group. Its
``BLOCK_SDC_WRITE=1`` writes the hand-off files again after the top is
routed again. For release 1.7 the files were written and checked this way
on layouts whose netlists are those of run ``signoff-10`` byte for byte, and
both sets agree on all 39 figures at every mode and corner.

=====  ======  ==========  =========  =========
Mode   Corner  Setup (ps)  Hold (ps)  Endpoints
=====  ======  ==========  =========  =========
func   SS      47.8        29.4       27,552
func   TT      167.7       24.3       27,552
func   FF      229.5       14.6       27,552
shift  SS      6,113.2     38.8       14,008
shift  TT      6,394.7     26.8       14,008
shift  FF      6,549.6     10.5       14,008
=====  ======  ==========  =========  =========

The slacks are the worst of all path groups, and the endpoints are those
with a timing check.

You read the partition's own views only if you open the block. The
partition's abstract is in ``build/antenna/abstract`` (``antenna.lef`` and
one Liberty view per corner). Its port budgets, their derivation and the
slack that flat timing across both levels gives each port group are listed
in *Adrift-DEMAP physical design*, section Port budgets, and the slack of
each bus between the levels in *Adrift-DEMAP bus plan*, section Slack.

Spare cells and metal-only changes
----------------------------------

From release 1.4, every level holds clusters of spare gates and decap cells
in its base layers, so that a functional fix can be made in the metal
layers alone while the base layers stay frozen. A cluster holds 6 NAND2,
4 NOR2, 2 INV, a BUFx2, an AOI21, an OAI21, an AOI22, an OAI22 and a scan
flop, all RVT, and its own TIELO cell. The clusters stand on a 43.2 um grid
over every region that holds registers, so each register lies within 48 um
of one. That is the longest wire that a metal-only connection can add
within a tenth of the period at the slow corner. The physical design
guide, section Spare cells and decoupling capacitance, derives the mix and
the distances, and the floorplan check holds every level to them.

Every spare cell is named ``spare_REGION_K_KIND_N``, where ``REGION_K`` is
the cluster, and the cluster's inputs are held low on the net
``spare_REGION_K_low``. Outputs are open. The spare flop's clock is on the
tree, balanced with the registers, and its D, SE and SI inputs are tied
low. It is not in a scan chain. To use a spare gate, you disconnect its
inputs from the tie net, connect them and its output to the logic, and
route only the changed nets. No cell is added, removed or moved.

``make metal-start`` copies each level's routed layout to
``build/LEVEL/metal_start``, from the committed files through the flow.
``signoff/LEVEL_metal.toml`` holds a change to that start with sign-off's
frozen check (``keep = ["base_layers", "ports", "pins", "pin_order",
"outline"]``), with the change's own build folder given by ``-D
build=FOLDER``. Sign-off refuses a start that equals the final layout, so
``make LEVEL-metal-trial`` makes a trial change on the start, which drives
one spare inverter from another by an incremental route of the two nets. In
run ``signoff-07`` the trial passed the frozen check at all four levels,
with no cell added, removed, resized or moved and 2 nets rerouted. A real
fix also changes the RTL, whose synthesis sign-off's equivalence check then
reads, and is signed off with that configuration.

Release 1.5 was such a fix, made at commit ``b9f9ea1`` and earlier. From
release 1.7 the clear is part of the RTL and the layouts use no spare. It
clears SEQ_ERRORS and DROPS with their STATUS flags (see Event counters).
The RTL change travels as
``eco/release-1.5.patch``, which ``make release15-sources`` applies to a
copy of the sources in ``build/demap_r15/src``, and ``make
demap-release15-synth`` synthesizes that copy with release 1.4's settings
for the proofs. The patch gives each counter the clear as a second reset
term, so the layout change re-uses the counter's own reset logic.
``flow/counter_clear.py`` finds, in the start's netlist, every pin of each
counter's own logic that reads the core reset, the held configuration bit
and the capture net, and ``flow/counter_clear.tcl`` (``make
demap-release15``) moves those pins to new nets driven by spare gates of the
nearest cluster: an AOI21 or AOI22 forms not (reset or (held and capture)),
an inverter the high-active copy and the buffer the copy for the pins
nearest the registers. Only the changed nets are routed, on M2 to M4. The
script writes the list of used spares (``used_spares.txt``) and the changed
nets, and times the paths from ``llr_ready`` into the LLR station before and
after, since those are the top's worst paths.

The change is checked four ways. ``tests/equivalence.sh demap --eco
build/demap_r15`` proves the changed netlist equal to the patched RTL.
``signoff/demap_r15.toml`` and ``signoff/demap_1l_r15.toml`` sign off the
changed tops with the frozen check against release 1.4's routed DEF
(base layers, ports, pins, pin order, outline, and M8 and M9) and goals of
no cell added, removed, resized or moved. The floorplan check and the spare
activity check take the list of used spares, hold every other spare to the
plan and report the spares left per region. ``flow/mask_layers.py`` lists
the mask layers whose shapes differ between the two GDS files and fails if
one lies below M1. ``tests/release15.sh`` runs all of these with the bench,
scan shift, four-state reset, gate-level runs, flat timing, views and block
SDC check of the changed top, and ``make signoff`` calls it for both lane
counts. Run ``release15-01`` records the change.

=========================  ======================  ======================
Figure                     ``demap``               ``demap_1l``
=========================  ======================  ======================
spare gates used           5, in one cluster       9, in one cluster
reset pins moved           38                      36
new nets, rewired nets     5, 7                    9, 11
nets rerouted              14                      24
longest new connection     25.2 um                 50.7 um (reach 48 um)
=========================  ======================  ======================

Event counters
--------------

SEQ_ERRORS and DROPS count sequence errors and dropped LLR transfers in 16
bits and stop at 0xFFFF. In releases 1.1 to 1.4 only a core reset sets them
to 0. From release 1.5 a write of 1 to STATUS[5] also sets SEQ_ERRORS to 0,
and a write of 1 to STATUS[4] sets DROPS to 0, with the same configuration
transfer that clears the flag, so software can measure a rate over an
interval or restart a saturated counter without resetting the datapath.
The core takes the clear in one clk_core cycle, and an event in that cycle
is not counted, although it sets the flag. The counters are read from the
status copy and are not masked while the clear travels, so a read shows the
old count until a copy sampled after the clear arrives. Once STATUS[6]
reads 0 after the write, the counts show the clear, and a read 25 clk_reg
cycles or more after the write does as well (allow 27 in silicon, for late
synchronizers). ID is unchanged, so software can tell a release 1.5 block
only by clearing a nonzero counter and reading it back. *Adrift-DEMAP
interface*, section Clearing the counters, gives the rule, the bound and
what happens when a clear meets a reset.

Estimates
---------

Some figures rest on a model rather than on the final layout, and you
should treat them as estimates.

* The SRAM (``fakeram_256x128``) has only a typical timing view. It is used
  at every corner with twice the on-chip derate (10%), so every slack through
  an SRAM, at both levels and in the block's Liberty views, is an estimate.
* The SRAM has no layout. Its cells stay empty in the GDS, and you must add
  the memory's own layout before the chip's DRC and LVS.
* The SRAMs' power in the figures above comes from the same typical-only
  view, and the drop analysis takes each SRAM at 4 mW, the specification's
  figure for full access.
* The top's sign-off and the block's Liberty views time the partitions
  through their Liberty views. Flat timing of both netlists with their own
  parasitics ran only at SS and FF. On the layouts of run ``signoff-07`` it
  leaves 23.5 ps of setup at SS and 5.5 ps of hold at FF over all paths, and
  every bus between the levels meets its budget (the tightest, ``smp``,
  with 5.5 ps of hold at FF).
* The static drop analysis feeds each pin shape's share of a partition's
  current in at the middle of that shape. The partition's supply pins are
  therefore pieces under the top's M7 pairs, and the analysis cannot see
  the partition's own grid between them (0.36% and 0.28% in its own run).
* Latency (28 cycles), the loop (21 cycles) and throughput (2 REs per
  cycle) were measured by the testbench on both final netlists of run
  ``signoff-07`` (``tests/gate_bench.py``), in zero delay. Timing is left to
  the static analysis.

One-lane derivative
-------------------

``demap_1l`` is the one-lane build of the same RTL as a block of its own. It
takes one RE per cycle (1.05 G RE/s) and serves carriers 0 and 1, and its
four partitions hold seven SRAMs each. Its function is the specification's
one-lane build, and its ports, their order along each edge, clocks, resets,
scan chains, registers and budgets are those of ``demap``, so the neighbours
see the same interface. The differences that you see at the boundary are
these:

* The FFT/beam block must be set to two carriers. The tag's carrier field is
  not read, at either lane count, because the segment gives the carrier, so
  a one-lane part fed four carriers would take carriers 2 and 3 as 0 and 1
  and count no sequence error.
* A transfer carries one RE in bits ``[15:0]`` of each sample pin. Bits
  ``[31:16]`` are not read, and ``llr_data[127:64]`` is driven low.
* ID[7:0] reads 1, the lane count.
* The outline is 374.544 x 312.120 um, 1.2:1 with the long side south, and
  the pins stand at positions of their own.

The pin file is ``doc/pins_1l.txt``, written and checked by
``flow/pin_file.py`` from the derivative's routed top, against the pin list
``flow/top_pins_1l.txt``. The south pins keep the two-lane order on M5 at a
pitch of 0.48 um:

===============  ====  =====  ================
Bus              Pins  Dir    Bit 0 at x (um)
===============  ====  =====  ================
``smp_i0``       32    in     87.516
``smp_q0``       32    in     102.876
``smp_i1``       32    in     118.236
``smp_q1``       32    in     133.596
``smp_i2``       32    in     195.468
``smp_q2``       32    in     210.828
``smp_i3``       32    in     226.188
``smp_q3``       32    in     241.548
``smp_tag``      12    in     256.908
``smp_valid``    1     in     262.668
``llr_data``     128   out    263.148
``llr_tag``      16    out    324.588
``llr_valid``    1     out    332.268
``llr_ready``    1     in     332.748
===============  ====  =====  ================

The 106 west pins lie on M4 at a pitch of 0.096 um from y = 183.948 um, in
the two-lane order. The supply enters at 152 bumps on M9, on the two-lane
pattern (a column of each rail every 40 um, staggered by 20 um), which the
grid stage writes to ``build/lanes1/demap/bumps.txt``.

You build and sign off the derivative with the two-lane block in one
``make signoff``, and its views come from its own build folder:

.. code-block:: sh

   make BUILD=build/lanes1 LANES=1 views
   python3 flow/pin_file.py build/lanes1/demap/final.def --pin-file doc/pins_1l.txt \
       --placement flow/top_pins_1l.txt

The views are those listed in Views, in ``build/lanes1/views``, and the
hand-off constraints are ``constraints/demap_1l_block_MODE_CORNER.sdc``,
written and checked on release 1.7's routed top in the same way as the
two-lane block's. They take these clock arrivals, late at the
register nearest the mean arrival:

=========  ===================
Clock      SS, TT, FF (ps)
=========  ===================
clk_core   386, 288, 234
clk_reg    192, 142, 115
=========  ===================

=====  ======  ==========  =========  =========
Mode   Corner  Setup (ps)  Hold (ps)  Endpoints
=====  ======  ==========  =========  =========
func   SS      51.9        41.4       20,875
func   TT      164.6       27.9       20,875
func   FF      221.2       16.6       20,875
shift  SS      6,047.2     43.9       13,116
shift  TT      6,356.3     26.7       13,116
shift  FF      6,528.2     16.3       13,116
=====  ======  ==========  =========  =========

1.2 GHz speed grade
-------------------

``demap_1g2`` is the two-lane block built for clk_core at 0.833 ns (1.2 GHz,
2.4 G RE/s). It replaces ``demap`` in place: the outline (452.304 x
376.920 um), the port list and order, every pin position (``doc/pins.txt``),
the supply bumps, the scan chains at the ports, the registers and the
behaviour at the ports are the two-lane block's. What differs for you:

* clk_core runs at 0.833 ns. The port budgets are the specification's and
  stay in ns (samples 380 ps, LLRs and ``llr_ready`` 475 ps, register port
  2.25 ns), so the block's side of each port is 119 ps shorter and your side
  keeps what it had. The core scan ports take half the period, 416 ps.
* From release 1.7 the function is the block's, release 1.5's clear of
  SEQ_ERRORS and DROPS included. In release 1.6 a write of 1 to STATUS[5] or
  STATUS[4] cleared only the sticky flag.
* LOOP_CYCLES reads 23, not 21. The latency from sample to LLR stays 28
  cycles.
* The block draws more power, and its partitions carry goals of their own
  (see Power and current for the grade's figures).

You build the grade with ``GRADE=1g2``, in ``build/grade1g2``, and its views
and hand-off constraints the same way as the block's:

.. code-block:: sh

   make GRADE=1g2 views
   python3 flow/pin_file.py build/grade1g2/demap/final.def --pin-file doc/pins.txt \
       --placement flow/top_pins.txt

The hand-off constraints are ``constraints/demap_1g2_block_MODE_CORNER.sdc``,
written and checked on the grade's routed top as for the block (39 figures
agree at each mode and corner), on the top of run ``signoff-12``, after the
clock slew ECO. They take these clock arrivals, late at the
register nearest the mean arrival:

=========  ===================
Clock      SS, TT, FF (ps)
=========  ===================
clk_core   408, 316, 267
clk_reg    182, 140, 118
=========  ===================

=====  ======  ==========  =========  =========
Mode   Corner  Setup (ps)  Hold (ps)  Endpoints
=====  ======  ==========  =========  =========
func   SS      17.3        38.8       28,110
func   TT      116.0       26.4       28,110
func   FF      155.8       12.4       28,110
shift  SS      6,052.2     39.5       14,639
shift  TT      6,353.1     29.3       14,639
shift  FF      6,519.3     16.1       14,639
=====  ======  ==========  =========  =========

The grade draws 443.9 mW at the TT workload (goal 465 mW), each
partition 94.7 mW (goal 100 mW), with the SRAMs counted at 4.6 mW each.
The static drop is 0.42% and 0.34% inside a partition and 1.29% and 1.18% in the
top (run ``signoff-09``).

Open items
----------

``signoff/pending`` is empty. The estimates above (the SRAM's typical-only
view and its power, the zero-delay gate-level runs) stand as written.
