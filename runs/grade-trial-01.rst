grade-trial-01: release 1.4's RTL at clk_core 0.833 ns, failing path classes
===============================================================================

The first step of the 1.2 GHz grade: today's RTL (release 1.4's, commit
``1ce4719``, before any of the grade's stages) synthesized, placed, routed and
timed at clk_core 0.833 ns, so that the path classes that fail are known before
a stage is chosen. It ran with ``make GRADE=1g2 antenna-finish antenna-abstract
demap-finish`` into ``build/grade1g2`` on eight cores, with the grade's
constraints (``constraints/antenna_1g2.sdc``, ``demap_1g2.sdc``): 5% OCV on
cells and wires, 30 ps setup and 8 ps hold uncertainty, the scan flops swapped
in after the floorplan, the RTL's clock gates, the partition's port budgets at
60% of the period (500 ps) and half of it for scan (416 ps), and the samples
still at the partition's 700 ps (380 ps at the top's pins and 320 ps of top
wire), since today's top does not register them.

The classes were listed by ``make GRADE=1g2 LEVEL-path-classes`` (the layout
tool with ``flow/path_classes.tcl``, grouped by ``flow/path_classes.py``): every
endpoint under a slack limit, with its worst path's start and end register,
bit indices, lanes and partition copies taken out. "Placed" is the placement
stage's timing after its setup repair, on ideal clocks and the placement's wire
estimate; "routed" is the finish stage's, on extracted wires with the tree
propagated. The 1.05 GHz columns are the same listing of the release 1.4
layouts in ``build/`` (run ``signoff-08``'s flow) under 130 ps.

Size
----

=========================  =============  =============
Figure                     antenna        demap
=========================  =============  =============
synthesized cells          32,447         64,820
  (1.05 GHz)               31,044         62,535
SLVT after synthesis       19.7%          15.3%
die                        173.232 x      452.304 x
                           177.120 um     376.920 um
=========================  =============  =============

The partition's logic no longer fits the 1.05 GHz die width of 172.368 um at
62% (it needs 173.232 um), so the grade's partition takes the width that its
logic needs, and the top keeps the block's outline with the column 103.5 um
wide (105.0 at 1.05 GHz, column utilization 34.7%).

Totals
------

=========================  ==================  ==================
Stage                      antenna             demap
=========================  ==================  ==================
placed setup (WNS, TNS)    -48.1 ps, -818 ps   0.0 ps, 0 ps
after the tree             -12.7 ps            -36.4 ps
routed setup, SS           -17.8 ps, -872 ps   -38.2 ps, -646 ps
routed hold, worst corner  -18.5 ps (SS)       +10.5 ps (FF)
=========================  ==================  ==================

Both levels routed with no router violations. The partition's routed hold
miss sits on the sample inputs, where setup repair and hold repair pull
against each other once setup fails.

Failing classes, partition
--------------------------

Every class below 0 ps at the placement, with its 1.05 GHz slack, and what it
needs. "Cells" means that repair on faster cells closed it on the routed
layout (every internal class of the partition is above +25 ps there).

====================================================  ==========  ==========  ==========  ======================================
Class (start -> end)                                  1.05 GHz    placed      routed      Needs
====================================================  ==========  ==========  ==========  ======================================
update: decision delay -> ``product_*``               +17.8       -48.1       > +30       a stage: the multiply in two
error: ``e_q`` -> ``square_q``                        +28.5       -38.1       > +30       cells; a stage here moves the noise
                                                                                          commit (review G1)
update: ``u_q`` -> ``step_q``, gain delay -> step     +21.1       -19.8       > +30       a stage: the scaling in two
matched filter: sample delay -> ``product_qi``        +22.5       -15.7       > +30       cells
error: decision -> ``product_qi``                     +26.9       -15.2       > +30       cells
matched filter: ``h_pred_i`` -> ``product_iq``        +20.3       -11.6       > +30       cells
error: ``e_i`` -> ``square_i``                        +28.9       -9.9        > +30       cells
error: ``product_qi`` -> ``g_q``                      +41.4       -8.0        > +30       cells
samples: ``smp_i``, ``smp_q`` -> ingress register     +39.7 (r)   +26.2       -17.8       a stage at the top: the sample
                                                                                          station, the ingress one edge later
====================================================  ==========  ==========  ==========  ======================================

The other 1.05 GHz classes under 130 ps (58 placed) lost about 119 ps each
and were closed by cells at 0.833 ns, among them the predictor's weight
multiplies (``bank6`` -> ``product_time_*`` +22.6 at 1.05 GHz, +2.4 placed),
the estimate store's read (``ctl`` -> ``read_enable`` +57.3, routed +13.1)
and the lane gate's reset (``rst_n`` -> ``u_lane_gate`` routed +1.7). No SRAM
pin is among the endpoints under +30 ps placed or routed: the store's
address, data and enable paths and its read data into the predictor stay
above that.

Failing classes, top level
--------------------------

The top placed with no failing path on ideal clocks. With the tree
propagated and the wires extracted:

====================================================  ==========  ==========  ======================================
Class (start -> end)                                  1.05 GHz    routed      Needs
====================================================  ==========  ==========  ======================================
``llr_ready`` -> station ``skid_data``                +22.1       -38.2       a different structure: ready into the
                                                                              control registers alone
``llr_ready`` -> station ``out_data``                 +15.6       -29.6       as above
LLR unit: ``term_high_2`` -> ``high_3``               +38.9       -14.0       cells and placement
LLR unit: ``term_2`` -> ``low_3``                     +30.1       -10.5       cells and placement
normalizer: ``sum_delay`` -> ``product_high``         +36.8       -8.5        cells
LLR unit: ``exp8_0`` -> ``weight_1``                  +34.8       -1.9        cells
LLR unit: ``scale_2`` -> ``low_3``                    +43.5       -1.9        cells
====================================================  ==========  ==========  ======================================

Named classes that stayed above the listing's 60 ps limit on the routed top:
the core reset from its synchronizer into the station (review G2; the 864 ps
of the plan's first placement did not recur with the station kept in its
region), the sample inputs into the partitions' views (+110.8 ps at 1.05 GHz
placed), the hops between partitions' scan chains, and the LLR buffer's SRAM
paths. ``scan_in`` into the first partition had +16.9 ps, and ``llr_ready``
into the buffer's registered pass bit +42.4 ps. The top's view of a sample
input ends at the partition's pin, so the north copies' sample paths are
judged by the partition's 700 ps budget above and by flat timing.

Choice
------

* Partition: the update's multiply and its scaling each take two stages
  (``UPDATE_EXTRA = 2``), the only classes that needed a stage. Two stages
  keep the store's writes on the cycle parity that keeps them apart from its
  reads in the segment rotation. The loop grows from 21 to 23 cycles. The
  error power keeps its stages, so no cycle is added between the tracker
  output and the noise commit, and the estimator's taps stay (review G1).
* Top: a sample station next to the sample pins, with each partition's
  ingress register one edge later, and an LLR station whose ready reaches only
  its control registers, reset by a synchronizer of its own (review G2). No
  top stage is added: latency stays at 28 cycles.
