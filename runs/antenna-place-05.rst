antenna-place-05: legalization ahead of setup repair at placement
==================================================================

The antenna partition is placed in one stage: global placement, slew repair,
setup repair at the slow corner and legalization, after which the stage
reports setup with ideal clocks. Release 1.2, which clocks each SRAM through
a gate of its own, ended that stage at -19.0 ps (release 1.1: 0.0 ps)::

  report: setup WNS -19.0 ps, TNS -62.6 ps

   93.31  407.04 ^ _43808_/CON (FAx1_ASAP7_75t_SL)
   26.51  433.55 v _43808_/SN (FAx1_ASAP7_75t_SL)
  176.71  610.26 v _43809_/SN (FAx1_ASAP7_75t_SL)
   69.78  680.04 v _43813_/Y (MAJx2_ASAP7_75t_SL)
  ...
  -18.97   slack (VIOLATED)   bank6[3] to gen_lane[1].u_predictor.product_time_i[21]

Cause
-----

The stage was run again on release 1.2's grid database, one step at a time,
and the slack was read after each step:

=======================  ===========  ============
step                     WNS (ps)     TNS (ps)
=======================  ===========  ============
global placement         -88.2        -1,417.1
slew repair              -50.3        -769.1
setup repair             +46.3        0.0
legalization             -19.0        -62.6
=======================  ===========  ============

Setup repair had met every path, and legalization took 65 ps back. After
global placement and slew repair, about 450 cells stand on the SRAMs or in
their 2 um halos, and legalization moves them by up to 19.3 um. The path
above crosses the abutted SRAM pair 10 and 12, and its three slowest cells
lay on it (x 124.7 to 132.4 um). They were moved to the channel edge at
109.5 um and to the strip edge at 148.0 um:

===========  ======  ==========
cell         type    moved (um)
===========  ======  ==========
``_43808_``  FAx1    15.4
``_43809_``  FAx1    18.0
``_43813_``  MAJx2   15.7
===========  ======  ==========

Setup repair therefore timed wires that legalization changed afterwards.
Release 1.1 stood on the same edge, at +7.3 ps after repair and +0.4 ps
after legalization. The global placer's seed was varied in a trial script
on both releases' grid databases (seed 1 is the flow's). With repair ahead
of legalization, release 1.1 misses at seed 2 and release 1.2 at seeds 1
and 3, so release 1.2's -19.0 ps is the draw of its netlist rather than an
effect of the SRAM gates' timing.

The clock gates were ruled out as follows. The 13 SRAM gates' enables keep
338 to 639 ps of slack at placement and none of them fails. The lane gate's
enable from ``rst_n`` has +261 ps in ``report_checks``, which times it
against a full cycle. Setup repair times it against a gate clock about
310 ps ahead of the registers and ends at -51.3 ps on it. Behind the built
tree the gate clock leads the registers' mean by about 170 ps, and the path
meets (+24.0 ps after the clock tree stage of the new run). A zero clock
latency on the 13 SRAM gates' clock pins ends that early-clock estimate for
every gate in the session, the lane gate included. It gave +6.6 ps at
seed 1 but -15.3 ps at seed 3, and it times the lane gate's enable a full
cycle long, so it was not kept.

Fix
---

The placement stage now legalizes after slew repair, estimates the wires of
the legal placement, repairs setup there and legalizes once more. That last
pass moves no cell (0.0 um). Setup repair resized 9,353 cells and inserted
330 buffers, against 13,388 and 220 before. The constraints, the clock tree
stage and the slack check are unchanged.

Placed WNS over four seeds of the global placer, in ps:

=================================  =======  =======  =======  =======
netlist and order                  seed 1   seed 2   seed 3   seed 4
=================================  =======  =======  =======  =======
release 1.1, repair first          +0.4     -7.7     +10.2    +15.2
release 1.1, legalization first    +50.2    +10.4    +28.3    +15.4
two lanes, repair first            -19.0    +15.2    -2.9     +32.2
two lanes, legalization first      +14.7    +35.4    +25.3    +53.1
one lane, repair first             +19.2    -10.3    +39.5    +1.6
one lane, legalization first       +26.1    +55.5    +31.1    +31.2
=================================  =======  =======  =======  =======

Results
-------

The two-lane partition was built from synthesis to GDS in a separate build
folder on four threads. Its netlist is byte for byte release 1.2's.

==============================  ===============  =================
figure                          release 1.2      legalized first
==============================  ===============  =================
placed WNS (SS, ideal clocks)   -19.0 ps         +14.7 ps
placed TNS                      -62.6 ps         0.0 ps
after the tree, setup SS        +21.7 ps         +20.9 ps
after the tree, hold SS, FF     +15.4, +10.0 ps  +12.4, +9.3 ps
final setup SS                  +24.8 ps         +19.8 ps
final hold FF                   +6.6 ps          +9.0 ps
sign-off slack, setup, hold     +23.0, +7.0 ps   +23.5, +9.5 ps
detailed route violations       0                0
==============================  ===============  =================

The placed worst path now ends in the lane 0 update unit::

  gen_lane[0].u_update_unit.u_decision_delay.stages[52] to gen_lane[0].u_update_unit.product_iq[25]
          14.67   slack (MET)

Key lines of the back end::

  report: repaired ss setup slack 20.9 ps, TNS 0 ps, hold slack 12.4 ps
  report: 0 detailed route violations, 5 markers in route_drc.rpt
  report: final ss setup slack 19.8 ps, TNS 0 ps, hold slack 24.1 ps
  report: final ff setup slack 118.0 ps, TNS 0 ps, hold slack 9.0 ps
  PASS  slack        36 of 36 items passed, 220 s
  figures: period_ns=0.952 setup_slack_ns=0.023454 hold_slack_ns=0.009484

The final worst setup path is again an input path of the samples through
hold buffers (``smp_i[20]`` to ``u_ingress.sample_pipe[20]``, +19.76 ps),
as in release 1.2 (``smp_i[11]``, +24.84 ps). The flow's final figure is
5 ps lower while sign-off reads 0.5 ps higher.

The one-lane partition (``LANES=1``) was placed on the floorplan of the
working tree at the time. It ended at +26.1 ps, with the worst path in
``gen_lane[0].u_matched_filter.product_ii[26]``.

The project's slack check, run on the placement stage with an empty open
list, fails on release 1.2's layout and passes on the new one::

  antenna: FAIL, placed WNS -19.0 ps, and antenna_placed_wns is not in the open list
  antenna: placed WNS 0.0 ps, met

Not checked
-----------

The one-lane partition was not taken past placement, since its floorplan is
being changed. The top was not built on the new partition layout, so its
timing on the new abstract and flat timing are unchecked. The die, the SRAM
places and the pin stage are unchanged. Sign-off ran the slack check alone,
so electrical, power, DRC, LVS and the other checks were not run on this
layout. Setup repair at placement still ends short on the lane gate's
enable by its own early-clock estimate (-16.4 ps), which no report or
check reads. The row ``antenna_placed_wns`` stays in the open list until
a full build confirms the figure.
