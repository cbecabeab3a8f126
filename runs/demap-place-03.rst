demap-place-03: setup repair at placement
==========================================

Slew repair alone left the ready tree of the LLR station as three weak
levels. A setup repair at the slow corner was added after it, before the
detailed placement. It took 7.5 s, removed 772 buffers, added 151 and
resized 28,893 cells (mostly by threshold, down more often than up). SLVT
stayed at 8.8% of the cells.

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
placed WNS (ps)                 -108.9          0.0
placed TNS (ns)                 -5.8            0.0
placed hold, ideal clocks (ps)  -0.3            0.4
routed-estimate WNS (ps)        -122.5          -31.0
routed-estimate TNS (ns)        -18.9           -0.46
overflow (tracks, edges)        1233, 946       1226, 928
cells                           67,562          67,562
==============================  ==============  ==============

Worst path on routed estimates, inside the LLR unit::

    Startpoint: u_llr.unit_1[2]$_DFF_P_
    Endpoint: u_llr.scale_2[175]$_DFF_P_
    -31.0   slack (VIOLATED)

It is a 22 by 10 bit product in one cycle (26 stages, mostly full adders),
so the RTL could split it if the margin is needed after the clock tree. All
928 edges over the 25% reserve lie in the south strip between 300 and 325 um,
where the station region starts beside the tag pins and the pins of chain 3,
and every one still has free tracks. The clock tree, hold repair, detailed
routing and sign-off's early check were not run. Timing rests on the
partition's views and on the typical-only SRAM model.
