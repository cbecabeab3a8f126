demap-signoff-01: first routed top level and its sign-off
==========================================================

The top level was taken from placement through the new back-end stages
(``7_stitch``, ``8_cts``, ``9_route``, ``10_finish``) to ``final.def`` and
``final.gds``, on the views and layout of the routed partition. All stages ran
on four threads pinned to cores 8 to 11, and the flow from the floorplan to the
merged GDS took 2.5 minutes.

The partition was rebuilt while this run was under way, so the top was placed
and routed again on the views written at 23:21 (same outline and signal pins,
new timing, the top VSS strap in four pieces). The run used copies of those
views in ``build/demap/partition_final``, through
``PARTITION_VIEWS=build/demap/partition_final``. The top's netlist is the
synthesis of 22:29, which is older than the clock gates of the top's datapath
in the RTL. Synthesis of the top stops at ``set_keep_hierarchy
store_read_group``, since that module lies inside the black box, so the stages
ran with ``make -o build/demap/synth.v``.

Back end
--------

The 12,557 clk_core scan flops form chains 0 to 7 and the 358 clk_reg flops
chain 8. Each clk_core chain starts and ends on the top flop nearest to its
scan ports, because a port has half a period in functional mode and a
partition's scan pin keeps the other half. The rest are ordered in a
serpentine over bands of 20 rows and cut into equal parts, and chain i of
every partition is spliced in between two top flops where it adds the least
wire. No chain ends on a synchronizer's first stage. The tie cells on
``scan_out`` and on the partitions' ``scan_in`` were removed (215 cells). A
trace of the routed netlist from each ``scan_in`` reaches its ``scan_out``
through the order in ``scan_chains.txt``. The ``scan_en`` tree has 603
buffers and inverters and reaches 12,920 pins.

The trees were built with the clock wire estimated on M5, a skew limit of
30 ps and a slew aim of 60 ps. The partitions stayed on clk_core, and the
four SRAM clock pins were hung on the register tree afterwards, each through
a buffer of its own. The builder balances a partition's pin against the
latest tree delay of its view, while its budgets count from the mean of its
registers, so one BUFx4 was put ahead of each partition pin. Each partition's
registers then sit, by the middle of its view's tree delay, within 9 ps of
the top's mean at the slow corner.

Congestion in the south strip
-----------------------------

The global route of the placed top had 928 edges over the reserve, all in the
south strip between 300 and 325 um. The region of the LLR station holds its
registers only, and a cell outside a group is kept out of a region, so the
station's hold muxes, its output inverters and the buffers of its ports stood
in a heap west of the region. Every bit crossed the region's edge about four
times there. The back end now adds each cell that feeds only station cells
and LLR ports to the station's group before every legalization, and the
stitch stage moves every output register with its cells above its own pin.
The table counts the edges over capacity with a quarter reserved on every
layer, on the earlier partition views.

===================================  ===========  =====  =========
Global route                         before       group  group and
                                                         spread
===================================  ===========  =====  =========
edges over capacity, first route     1,554        500    2
edges over capacity, after repair    2,393        810    3
===================================  ===========  =====  =========

The last few edges, at an SRAM pin edge and at the corner of ``u_ant0``
beside its scan pins, cleared with a reserve of 20% on M3 to M5 and 10% on
M7 (6% of the wire). Both global routes of the final run have no overflow.

Results
-------

Slack from the stage logs, with both corners in one session:

==============  ==========  ============  ==========
Slack (ps)      after tree  global route  routed
==============  ==========  ============  ==========
setup, SS       9.4         14.0          16.2
hold, SS        14.0        20.6          19.5
setup, FF       213.3       220.5         222.1
hold, FF        10.0        10.1          3.8
==============  ==========  ============  ==========

TNS is 0 at every step. Clock arrival at the register clock pins of the routed
top, with derates:

====================================  =========  =========
Clock tree (ps)                       SS         FF
====================================  =========  =========
clk_core insertion, mean              473.7      268.7
clk_core spread of late arrival       40.7       34.7
clk_core latest late to earliest      97.0       66.2
clk_reg insertion, mean               261.1      149.3
clk_reg spread of late arrival        10.5       11.6
partition clock pins                  253 - 260  156 - 161
====================================  =========  =========

Detailed routing and the check after fill found 0 violations and 0 wiring
faults. The routed top has 71,391 cells (11,031 um2, SLVT 9.7%) besides 7,240
taps.

Sign-off
--------

``signoff run signoff/demap.toml -j 8 --out build/signoff/demap-full`` ran
on this layout, with the partition's views and GDS of 23:21 (the same files
as its PASS run ``antenna-full2``). The drc check, which reads 350 windows,
was still running when this record was written, so there is no verdict line
yet. The checks that had ended::

  PASS  slack        36 of 36 items passed, 677 s
  PASS  clocks       16 of 16 items passed, 1316 s
  PASS  routing      6 of 6 items passed, 1481 s
  PASS  lvs          7 of 7 items passed, 952 s
  FAIL  electrical   10 of 13 items passed, 670 s
  FAIL  ir           0 of 2 items passed, 963 s
  FAIL  equiv        5 of 6 items passed, 317 s
  FAIL  rtl          4 of 6 items passed, 1363 s
  FAIL  gatesim      0 of 24 items passed, 561 s
  FAIL  structure    5 of 6 items passed, 45 s
  FAIL  crossings    1 of 2 items passed, 116 s

Slack, clocks, corners, sdc, constrained, exceptions, routing, lvs, grid,
macros, placement and power passed. The failures:

- ``electrical``, from the back end. 48 pins miss the 320 ps slew limit at
  SS, nearly all on the wires from the LLR buffer's output registers in the column
  down to the station. The station's group took in the repair buffers that
  drive it from afar, and legalization pulled them from beside their drivers
  into the strip. The resets enter their synchronizers without a port
  buffer::

    fail slew/func/SS: 48 pins over; worst load_slew10688/A 0.4511 ns (at most 0.32), load_slew10676/A 0.4472 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, rst_reg_n

  The group now takes only logic cells ahead of the station and buffers
  whose nets stay inside it, and every input but the clocks and ``scan_en``
  gets a buffer. These changes were not run through sign-off.

- ``ir``. The M9 straps end at 30.3 and 351.9 um, so the first VDD bump
  (y = 20 um) lies on no wire. VSS drops 33% at ``u_ant2``, which has M7
  straps only east of the bus band (281.7 to 390.2 um), so most of it is fed
  sideways through its own M6 straps::

    error drop/VDD: power.sources: ['M9', 31.08, 20.0] lies on no wire of VDD
    fail drop/VSS: 33.393 % (at most 2.5), 234 mV at u_ant2 (367.028, 108.253)

- ``equiv`` and ``rtl``. The partitions' ``scan_in`` pins are now on the
  chains, and ``[[inserted]]`` names top ports only. The top's netlist is
  older than its RTL (see above)::

    fail macros: 32 of 1448 macro inputs differ from the synthesised netlist: u_ant3/scan_in[0], ...
    fail registers: 7030 of 12972 registers' next states differ from the RTL: line[0], ...

- ``gatesim``. Every run stops at an assertion inside the partition's RTL::

    %Error: estimate_store.sv:174: Assertion failed in demap_tb.dut.u_u_ant0.u_estimate_store.single_access

- ``structure`` (9 unread ``reg_wdata`` bits) and ``crossings`` (307
  crossings with no ``[[crossing]]`` entry) concern the configuration and the
  RTL, not the layout.

Not checked here: flat timing across both levels, the shift simulation of the
chains, and the partition balance at FF, where the partitions' registers sit
about 30 ps after the top's mean by their views.
