antenna-signoff-02: power grid, SRAM clock and the second sign-off
===================================================================

The partition was built again from synthesis with ``make antenna-finish
antenna-abstract`` and signed off as a whole::

  signoff run signoff/antenna.toml -j 8 --record --out build/signoff/antenna-full2

  SIGNOFF PASS antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The netlist was synthesized from the RTL of the sequence-error change to
``rtl/tag_control.sv`` and ``rtl/write_queue.sv`` before it was committed.
The committed RTL and the later change to ``tools/synth.tcl`` (kept modules
set per level) give a byte-identical netlist, and ``final.def``,
``final.gds`` and the abstract views are unchanged by a rebuild.

Of the checks that failed in ``antenna-signoff-01``, rtl, gatesim, ir and
electrical now pass, and the run wrote its figures to ``runs/signoff.csv``
for the record check. The flow took 1 min 44 s from synthesis on four
threads pinned to cores 0 to 3, and the sign-off took 10 min 27 s.

Power grid
----------

The drop map of the first run peaked in the channels between the SRAM
columns and at the west edge of the logic. A channel row is about 4.5 um
long and is fed only by the M5 straps that cross it. With a pitch of 5.4 um,
channel 3 had one VDD strap at its east end (x = 109.57 um), so the rails ran
3.5 um to the far cells, and every row's current passed through one M2 to M5
via stack (up to 78 uA). The logic beside the SRAM halo was fed from one side
in the same way. The SRAMs draw 91 of the 115 mW, but they have their own
straps and do not load the channel rails.

``flow/grid.tcl`` now searches the M5 pitch (2.4 to 2.88 um) and offset for
the shortest rail run from a strap, over every free span beside the SRAMs,
and keeps a narrower pitch only where it reaches clearly less::

  report: M5 straps every 2.472 um from 1.812 um, longest rail run 1.26 um
  report: 7 strap pairs over each SRAM from 0.848 um

The SRAM straps take the same pitch and are centred, so that every pair
lands on the full length of the M4 rails (three pairs before, one of which
grazed the rail ends with ``PDN-0110``). M6 is unchanged at 5.4 um, so the
supply pins and the top's M7 straps keep their places::

  pass drop/VDD: 0.25086 % (at most 0.5), 1.76 mV at clkbuf_3_0__f__08498_ (25.758, 133.11)
  pass drop/VSS: 0.28914 % (at most 0.5), 2.02 mV at clkbuf_3_0__f__08498_ (25.758, 133.38)

The straps cost M5 and M3 capacity. The global route's M5 resource fell from
756,584 to 683,648, and after repair 24 units of overflow remain on 22
gcells (16 on M3, 8 on M5), against 1 before. Detailed routing leaves no
marker on the wires. M5 wire fell from 127,116 to 109,991 um.

SRAM clock
----------

The tree builder was tried with the SRAM clock pins left on the clock net.
It balances them with the registers, so ``flow/cts.tcl`` no longer takes
them off the net and hangs them from seven buffers of their own, and the
``repair_clock_tree`` pass that followed is gone. On extracted wires at the
slow corner the SRAM clock pins arrive at 214.8 to 222.6 ps, against a
register mean of 217.6 ps (203.3 to 239.4 ps). Before, they came about 90 ps
after the mean and up to 307.8 ps.

Ports and route report
----------------------

The port buffers that ``flow/cts.tcl`` adds were routed for the first time.
Ten inputs got one (``ctl[0]``, ``rst_n`` and eight more), and the
electrical check passes::

  pass port_buffers: 0 ports meet logic with no buffer or pad between

The route stage printed "0 detailed route violations" from
``finish_route``, while the router left 5 Metal Spacing markers on M4 in
``route_drc.rpt``, in the 0.02 um gaps between back-to-back SRAM columns
(for example ``gen_store[2]`` and ``gen_store[4]`` at x = 45.124 um). Both
runs had them. ``flow/route.tcl`` now reports both counts. Sign-off's
routing and drc checks pass, since the SRAMs have no layout.

Results
-------

=====================================  ====================  ====================
Figure                                 antenna-signoff-01    antenna-signoff-02
=====================================  ====================  ====================
setup slack, SS / TT / FF (ps)         24.0 / 103.9 / 126.3  21.2 / 107.5 / 128.4
hold slack, SS / TT / FF (ps)          16.5 / 12.8 / 8.7     16.6 / 15.6 / 10.1
clock skew (ps)                        36.3                  44.4
clock latency, SS mean (ps)            211.0                 200.4
clock slew at TT (ps)                  43.1                  42.9
port skew (ps)                         17.9                  23.4
SRAM clock against register mean (ps)  +90, up to 307.8      -2.8 to +4.9
static drop, VDD / VSS                 0.89% / 0.79%         0.25% / 0.29%
router markers (sign-off)              0                     0
DRC violations                         0                     0
hold buffers, tree and route           1,862                 1,309
placed cells (no fill)                 36,248                35,595
cell area (um2)                        5,504                 5,444
utilization                            80.3%                 80.1%
power (mW)                             115.5                 115.1
=====================================  ====================  ====================

The worst setup path at SS runs inside the matched filter
(``square_q[0]`` to ``power[18]``), and the worst hold at FF is a shift
path into ``u_decision_delay.stages[41]/SI``.

Open
----

- ``rtl/estimate_store.sv`` did not change with the sequence-error fix. Any
  later change to the RTL needs a new build from synthesis and a new
  sign-off.
- The clock skew rose from 36.3 to 44.4 ps with the SRAMs on the tree. It is
  within the clocks check, and the top's flat timing will show whether it
  costs anything there.
- The 5 M4 markers between back-to-back SRAMs come from the 0.02 um gap that
  the floorplan leaves between those columns.
- The router still counts 2,190 spacing markers among cells and supply wires
  (``DRT-9916``), as in the first run.
- The scan chains have not been shifted in simulation. The rtl and equiv
  checks compare with ``scan_en`` at 0 and leave out ``scan_out``.
