grade-close-01: closing the 1.2 GHz grade's layouts
=====================================================

The grade's RTL (``DEMAP_1G2``: the sample station, the update's two extra
stages and the LLR station of ``rtl/llr_station.sv``) went through the flow
with ``make GRADE=1g2 antenna-finish antenna-abstract demap-finish`` in rounds,
each judged at placement or on the routed layout, with the path classes of
``make GRADE=1g2 LEVEL-path-classes``. The record of the trial that chose the
stages is ``runs/grade-trial-01.rst``.

Rounds
------

=====  ==================================================  ==================  ==================
Round  Change                                              Partition (SS)      Top (SS)
=====  ==================================================  ==================  ==================
1      grade RTL; sample station in a placement region     placed 0.0,         placed -1159.0
                                                           routed +2.7
2      sample station moved above its pins after global    as 1                placed -0.6,
       placement, no region                                                    routed -29.7
3      partition's scan inputs at 540 ps; the LLR          placed 0.0,         placed 0.0,
       station's next state for both values of ready       routed +13.0        routed +14.3
4      every output that logic drives gets a buffer        as 3                routed +8.2,
                                                                               FF hold +10.3
5      the station's ready-side registers held at the      as 3                routed +18.8,
       ``llr_ready`` pin                                                       FF hold +14.6
=====  ==================================================  ==================  ==================

Round 1. The partition placed with no failing path (the update's multiply
had been -48.1 ps in the trial). The top's placement fell to -1159 ps: with a
second region in the south strip for the 256 sample registers, global
placement spread the LLR buffer's header logic into the east channel
(``u_buffer.hd_count`` up to x = 389 um, 120 um from the column), and the
slicer and LLR unit lost 50 to 120 ps as well. The same netlist without the
region placed at -1.9 ps, and with the region clipped clear of the LLR
station's region at -784.5 ps, so the region itself was the cause.

Round 2. ``flow/top_place.tcl`` moves each sample register above its pin
after global placement, through up to two buffers or inverters from the
port, and legalization spreads them over the nearest rows. The top routed at
-29.7 ps on two classes. ``scan_in`` into ``u_ant0`` missed by 29.7 ps: the
top's 416 ps budget at its west pins plus 104 ps of wire around the
south-west copy arrived after the partition's view allowed, while the
partition had met its own 416 ps budget with 93 ps to spare. ``llr_ready``
into the station's selects missed by 26.4 ps through four levels of logic and
two hold buffers.

Round 3. The partition's scan inputs carry the top's wire in their budget
(540 ps), and the station computes its next state for both values of ready,
so that ready would only select. Both levels closed on the routed layouts.

Round 4. Sign-off's electrical check failed on the top of round 3: 134 LLR
outputs were driven by the station's AND-OR gates with no buffer of their
own. ``flow/top_cts.tcl`` now buffers every output that anything but a buffer
or an inverter drives, as it buffers the inputs. The 1.05 GHz tops drive
every output from a buffer or an inverter, and their routed netlists came out
byte for byte as before. The grade's ready paths were then the top's worst,
+8.2 ps of setup, and the hand-off timing of the routed top gave -1.5 ps of
hold from ``llr_ready`` at the fast corner (+2.0 ps in sign-off's run on
round 3), so hold repair had no room: its setup guard is 20 ps.

Round 5. The station's full bit had been placed 74 um from the ``llr_ready``
pin, with a 51 ps buffer on the wire. The stitch stage's spreading of the
station now holds the grade's head, count, full bit and selects at the ready
pin (``flow/top_backend.tcl``, matched by name, so the 1.05 GHz station is
untouched). Ready then had +18.8 ps of setup, hold repair took the fast
corner to +14.6 ps in the flow, and the hand-off timing gave +16.6 ps of hold
at FF in both modes and +28.1 ps of setup at SS. Sign-off's ``slack``,
``electrical`` and ``corners`` passed on this top.

No ECO stage was needed: both levels close in the flow.

Checks on the way
-----------------

* Partition sign-off on round 3's layout: SIGNOFF PASS (28 checks), setup
  +13.2 ps, hold +8.7 ps, power 94.72 mW against the goal of 100 mW.
* Top sign-off on round 3's layout: every check but ``electrical`` passed,
  DRC included; power 443.7 mW against 465 mW.
* Flat timing on round 3's layouts: 40 passed, setup +21.9 ps, hold +2.2 ps.
* The 1.05 GHz top rebuilt with the changed top stages gave the routed
  netlist of run ``signoff-08`` again (``tests/check_netlist_hashes.py``).
