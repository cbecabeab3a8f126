demap-place-02: the partition's own views and a 1.2:1 die
===========================================================

The partition's views from its global route (172.368 x 177.120 um) replaced
the provisional abstract. The floorplan script then widened the column from
68.7 um to 105.0 um, because the die must stay 1.2:1 with narrower
partitions, and the column fell to 33% utilization. The pin file moved with
the outline and was copied over deliberately.

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
partition (um)                  197.4 x 177.1   172.4 x 177.1
die (um)                        466.1 x 376.9   452.3 x 376.9
column (um)                     68.7            105.0
column utilization (%)          60.0            33.2
placed WNS (ps)                 -51.5           -108.9
placed TNS (ns)                 -1.3            -5.8
routed-estimate WNS (ps)        -72.8           -122.5
overflow (tracks, edges)        5752            1233, 946
==============================  ==============  ==============

The wider column emptied the south strip under it, and the overflow fell by
four fifths. The worst paths returned to ``llr_ready`` into the station
(-108.9 ps), whose 290 enables were driven by three levels of slew buffers
(105, 76 and 99 ps). A 60% column would give a 1.10:1 die.
