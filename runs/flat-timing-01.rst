flat-timing-01: both levels timed flat with extracted wires
============================================================

The routed top (``build/demap/final.v`` and ``final.def`` of 23:35) was
linked with four copies of the routed partition (``build/antenna/final.v``
and ``final.def``, the layout of ``antenna-signoff-02``) and timed in one
session for each mode and corner::

  make flat-timing CPUS=12-14 THREADS=3

  parasitics: antenna from build/antenna/final.def
    Extract 40075 nets, 375415 rsegs, 375415 caps, 520559 ccs, 21 s
  parasitics: demap from build/demap/final.def
    Extract 78200 nets, 735623 rsegs, 735623 caps, 999106 ccs, 45 s
  timing: func, ss
    all paths, setup 21.0 ps, hold 19.2 ps
  timing: func, ff
    all paths, setup 227.3 ps, hold 3.0 ps
    smp, 64 bits a copy, setup 330.0 ps, hold 3.0 ps
  ...
  40 passed, 0 failed

The SPEF of each level is byte for byte that of the sign-off runs on the
same DEF, apart from its date line. The timing sessions took 12 to 16 s
each, and the whole target 55 to 60 s with the parasitics kept. All 890 drivers
that have no parasitics drive nothing (unused adder outputs, tie cells, one
hold buffer in each copy and nine unused input ports). No net at a partition pin is
among them.

Results
-------

=================  ==========  ==========  ==========  ==========
Bus                Setup, SS   Hold, SS    Setup, FF   Hold, FF
=================  ==========  ==========  ==========  ==========
all paths          21.0        19.2        227.3       3.0
``smp``            124.5       77.3        330.0       3.0
``ctl``            258.4       205.4       606.4       75.0
``cfg``            241.0       178.8       614.0       51.4
``dec``            300.1       229.9       652.4       70.7
``rst_n``          228.1       193.9       547.7       71.2
``mf``             393.2       34.6        644.6       39.4
``loop_cycles``    469.2       54.2        678.4       44.3
``scan_in``        193.8       177.4       553.9       44.2
``scan_out``       228.1       62.7        512.9       56.6
=================  ==========  ==========  ==========  ==========

Slacks are in ps, in functional mode. Shift mode gives the same hold and at
least 6,023 ps of setup. The worst setup lies inside a partition
(``u_matched_filter.power[18]``, 0.2 ps short of the partition's own
sign-off), and the worst hold on the samples into ``u_ant0``::

  Startpoint: smp_q0[4] (input port clocked by clk_core)
  Endpoint: u_ant0/u_ingress.sample_pipe[36]$_DFF_P_
            3.04   slack (MET)

Port budgets
------------

The first run gave the samples 20.1 ps of hold at FF. The constraints place
the port budgets at the mean clock arrival of the registers, and in the
flat design that mean took in the partitions' registers too, which lie
later on the tree. The reference pin then sat at 260.1 ps instead of about
243 ps, and every port path was 17 ps off. ``flow/flat_timing.tcl`` now
cuts the clock input inside each copy while it reads the constraints, so
the mean counts the top's registers alone, as in the top's sign-off.

=========================  ==========  ==========
Figure, FF                 before      after
=========================  ==========  ==========
reference clock arrival    260.1 ps    243.0 ps
``smp`` hold               20.1 ps     3.0 ps
``smp`` setup              309.5 ps    330.0 ps
=========================  ==========  ==========

The top's own sign-off on its views gives the same path 3.5 ps, so the
partition's Liberty view and the flat netlist agree there within 0.5 ps.

Cross-check in sta
------------------

The same script was run by OpenSTA's ``sta`` for functional mode at FF, on
one thread (4 min 8 s). It agrees within 0.2 ps on every bus:

=================  ==============  ==============
Bus, FF            this run        sta
=================  ==============  ==============
all paths          227.3 / 3.0     229.5 / 3.1
``smp``            330.0 / 3.0     329.9 / 3.1
``ctl``            606.4 / 75.0    606.5 / 75.0
``cfg``            614.0 / 51.4    614.1 / 51.5
``mf``             644.6 / 39.4    644.5 / 39.4
``scan_in``        553.9 / 44.2    554.2 / 44.2
``scan_out``       512.9 / 56.6    513.1 / 56.7
=================  ==============  ==============

Setup and hold in ps. The first version of the script read every SPEF a
second time after the constraints, for the port loads. The layout tool
gave the same slacks either way, but in sta the copies' clock buffers then
drove twice their load (20.0 fF for 10.7 fF on ``u_ant0/clkbuf_0_clk_core``),
and the samples read -32.5 ps of hold. Reading only the top's file again left
1,455 drivers at the partition pins half annotated (-2.5 ps). The script now
reads each file once, before the constraints.

Failing inputs
--------------

A copy of the constraints with the clk_core period cut from 952 to 900 ps
fails as it should, inside the partition, while every bus still meets::

  make flat-timing ... FLAT_SDC=build/flat/scratch/tight.sdc FLAT_DIR=build/flat/tight FLAT_MODES=func FLAT_CORNERS=ss
    all paths, setup -31.0 ps, hold 19.2 ps
  FAIL all func ss: setup -31.0, hold 19.2
  9 passed, 1 failed

A missing netlist fails before any tool runs::

  make flat-timing ... demap_DIR=build/flat/nothing FLAT_DIR=build/flat/missing
  FAIL missing input build/flat/nothing/final.v
  FAIL missing input build/flat/nothing/final.def
  0 passed, 2 failed

Open
----

- The north samples do not run over the south copies on M7 as the floorplan
  planned. Their buffers stand in the column, so the router took them
  through the column and the channel between the rows, about 255 um against
  190 um. They still meet setup by 124.5 ps at SS.
- The five worst hold paths at FF are sample bits into ``u_ant0`` and
  ``u_ant2`` (3.0 to 5.4 ps), and the next is in the top's configuration
  crossing (8.3 ps), all under the flow's hold margin of 10 ps. A change in the top's wiring near the
  sample pins can use it up.
- Only the SS and FF corners were timed. The SRAMs keep their typical-only
  model with twice the derate. Slew, capacitance and pulse width were not
  checked flat.
- The top's layout was being finished while this ran. A new ``final.def``
  is extracted again on the next ``make flat-timing``.
