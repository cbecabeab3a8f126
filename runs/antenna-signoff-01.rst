antenna-signoff-01: first routed partition and its sign-off
============================================================

The placed partition of antenna-place-01 was taken through the new back-end
stages (``7_stitch``, ``8_cts``, ``9_route``, ``10_finish``) to
``final.def`` and ``final.gds``, and the abstract views were written again
from the routed partition. All stages ran on four threads pinned to cores 0
to 3, and the whole flow after placement took 80 s.

The netlist is the synthesis of 22:26, from before the current change to
``rtl/estimate_store.sv``. Synthesis could not be repeated, because
``tools/synth.tcl`` stopped at ``set_keep_hierarchy`` (``TCL-002``) while it
was being edited, so the stages ran with ``make -o build/antenna/synth.v``.

Back end
--------

Scan stitching ordered the 6,744 scan flops in a serpentine over bands of 20
rows and cut it into 8 chains of 843 flops. The tie cell on ``scan_out`` was
removed, and each ``scan_out`` buffer is now driven by the last flop of its
chain. The chain order is in ``scan_chains.txt``. Every hop inverts, since
the scan flop has QN alone. The ``scan_en`` tree has 493 buffers and
inverters and reaches 6,745 pins.

The register tree was built with the clock wire estimated on M5, a skew
limit of 30 ps and a slew aim of 60 ps. Before the SRAMs joined it, the tree
reported 221.9 to 235.0 ps of latency and 13.1 ps of skew. The 13 SRAM clock
pins were then taken from the tree's free-running part through seven buffers
of their own, one for each pair of SRAMs that face each other across a
channel. Repair then added 1,152 hold buffers after the tree and 710 more at
global route.

The first global route had no overflow once the reserve was lowered to 20%
on M3 and 10% on M6. With 25% on every layer, 69 edges were over, 60 of them
on M6 beside the SRAM read pins. The route after repair left one M3 edge a
track over the reserve, and detailed routing closed with 0 violations.

==========================  ============  ============  ============
Slack (ps)                  after tree    global route  routed
==========================  ============  ============  ============
setup, SS                   3.8           16.5          18.9
hold, SS                    17.5          21.1          17.3
setup, FF                   128.2         117.2         120.6
hold, FF                    9.6           9.8           7.9
==========================  ============  ============  ============

Sign-off
--------

``signoff run signoff/antenna.toml -j 8 --out build/signoff/antenna-full``
took about 10 minutes::

  SIGNOFF FAIL antenna (not signed off): 23 passed; failed: gatesim, rtl, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================  ==========
Figure                         Value
=============================  ==========
setup slack, SS                24.0 ps
hold slack, FF                 8.7 ps
clock skew                     36.3 ps
clock latency                  211.0 ps
clock slew                     43.1 ps
port skew                      17.9 ps
router violations              0
DRC violations                 0
placed cells (no fill)         36,248
cell area                      5,504 um2
utilization                    80.3%
static drop, VDD               0.89%
=============================  ==========

Slack, clocks, corners, routing, drc and lvs passed. The failures:

- ``rtl`` and ``gatesim``. The netlist is older than the RTL (see above)::

    fail registers: 128 of 6753 registers' next states differ from the RTL: u_estimate_store.previous[0], ...
    fail synth/case=workload: fails from seed2, seed3: %Error: config_banks.sv:76: Assertion failed in demap_tb.dut.u_banks.copies_agree

  The gate simulations fail from seeds 2 and 3 only. Whether that is the old
  netlist or a fault of its own was not looked into.
- ``electrical``. Two inputs reach logic with no buffer::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ctl[0], rst_n

  ``flow/cts.tcl`` now buffers every input that drives logic or more than one
  cell. A trial run buffered 30 inputs, and the SS setup slack after repair
  was 25.1 ps. That change was made after this run and has not been routed
  or signed off.
- ``ir``. The partition's grid drops more than its 0.5% share::

    fail drop/VDD: 0.89257 % (at most 0.5), 6.25 mV at rebuffer4741 (106.11, 149.85)
    fail drop/VSS: 0.791 % (at most 0.5), 5.54 mV at clkbuf_0__08409_ (106.434, 93.96)

- ``record``. ``runs/signoff.csv`` has no row for the antenna partition yet.

Open
----

The SRAM clock pins arrive about 90 ps after the register mean at SS (up to
307.8 ps at ``gen_store[9]``), because their buffers hang from a branch up
to 82 um away. Setup and hold pass, but the SRAM read paths carry that
offset. The scan chains have not been shifted in simulation, and no
equivalence check was run on the routed netlist. The router also counted
2,190 spacing markers among cells and supply wires (``DRT-9916``), which
sign-off's routing and drc checks did not flag.
