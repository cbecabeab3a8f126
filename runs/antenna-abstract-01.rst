antenna-abstract-01: first partition views for the top level
============================================================

``make antenna-abstract`` wrote the LEF and the three Liberty views from the
global-routed partition of antenna-place-01 (``7_groute.odb``). Each corner ran
in its own session with only its libraries loaded, from a copy of the
partition constraints without ``set_driving_cell``. Wires were estimated from
a global route in the same session.

The first LEF also blocked the implant layers (LVTN to SLVTP) over the whole
die. They were dropped, so that the obstructions cover M1 to M6 only.

========================  =========  =========  =========
Figure                    SS         TT         FF
========================  =========  =========  =========
internal setup WNS (ps)   -89.9      0.0        0.0
``mf[0]`` clock to out    84.7 ps    54.9 ps    38.3 ps
session (s)               4          4          3
========================  =========  =========  =========

The LEF is 172.368 x 177.120 um with 397 signal pins, VDD and VSS on the M6
straps, and one obstruction rectangle over the die on each of M1 to M6. The
obstructions also cover the pin shapes, as the writer makes them.

Not checked: the partition has no clock tree, so the views have an ideal
clock and leave out insertion delay. They were not yet read by the top level,
and no view was compared with a flat timing run.
