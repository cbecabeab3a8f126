signoff-04: release 1.0 and the release 1.1 ECO from a clean build
====================================================================

``make signoff RECORD=1`` ran in a fresh clone of commit ``56deb88``, beside
the locked limits, with an empty build folder, on four pinned flow threads and
eight sign-off jobs. It built both levels of release 1.0 from synthesis to
GDS, then the release 1.1 ECO on the routed top, ran the sign-off command on
each of the three and the project's own checks on the same layouts, and ended
with ``26 passed, 0 failed`` at 23:31, 145 minutes after it started. The figures went to
``runs/signoff.csv``, the ECO's for the first time.

The release 1.0 layouts of this run equal those of ``signoff-03`` (the top's
``final.def`` is byte for byte the same), so ``make`` still rebuilds release
1.0 exactly. The ECO's ``final.def`` is byte for byte that of the last trial
round in ``runs/demap-eco1-01.rst``.

Verdicts
--------

::

  SIGNOFF PASS antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS demap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS demap-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone lay beside the locked limits, so lock ran at every level. Record is
not applicable in a run that writes the record. The two tops' sign-off took
52 and 53 minutes, most of it in DRC.

Own checks
----------

==========================================  ==========================================
Step                                        Result
==========================================  ==========================================
scan shift, partition, top, ECO             passed, every chain shifts end to end
                                            (31, 355 and 358 s)
equivalence, partition (synth and final)    EQUIVALENT (26 s)
equivalence, top and ECO (final, hints)     EQUIVALENT, 38 and 33 s, the ECO against
                                            the patched RTL
four-state reset: RTL, partition netlist,   passed
both final netlists, ECO with partition
gate-level workload and back-pressure,      2.0000 REs per cycle, 28 and 21 cycles at
release 1.0 and ECO netlists                both; the ECO's overflow run takes the
                                            tail and passes (66 s)
flat timing, both tops with partitions      40 and 40 passed
pin file, both tops                         8 checks passed each, no pin moved
SLVT share, three final netlists            13.5%, 8.4%, 8.4%, all under 32%
slack, router violations and bumps          19 passed
==========================================  ==========================================

The ECO
-------

The ``[frozen]`` table of ``signoff/demap_eco1.toml`` starts from release
1.0's ``final.def``. It keeps ports, pins, pin order, outline, clock tree and
placement, and the wires, vias and fill of M8 and M9, the power layers. The 76
cells that the ECO sweeps are excepted from placement by name: they are the
old counter logic, which drives nothing once the registers take their new
cones. Nothing else is excepted.

The goals bound the ECO's size. The patch changes 32 register inputs, and
the patched synthesis builds 82 cells of logic for them that the start does
not have, 2.6 an input. At 3.5 cells an input, room for repair's buffers
included, cells may be added and removed up to 112 each. Each new cell has
three or four nets, so the nets rerouted may reach 10 an input, 320.

=====================  ===========  ======
Figure                 goal         result
=====================  ===========  ======
cells_added            at most 112  87
cells_removed          at most 112  76
cells_resized          --           0
cells_moved            --           0
nets_rerouted          at most 320  265
=====================  ===========  ======

Slack before and after, from sign-off at each release:

===========================  ============  ============
Figure                       release 1.0   release 1.1
===========================  ============  ============
setup, func, SS              +18.4 ps      +18.5 ps
hold, func, FF               +12.9 ps      +12.9 ps
flat setup (SS), hold (FF)   +16.8, +6.8   +16.8, +7.2 
power, TT workload           526.5 mW      526.5 mW
static drop VDD, VSS         1.23%, 1.35%  1.23%, 1.35%
===========================  ============  ============

The pin file check compares the ECO's ``final.def`` with ``doc/pins.txt``,
release 1.0's, and finds every pin in the same place. The SLVT share of the
final netlists is 13.5% for the partition and 8.4% for both tops.

What was not run: the release runs (``--release``) of this commit, and the
gate-level runs with delays, which the project does not have. The sign-off
draw of mutants does not land on the two new conditions of release 1.1; the
hand-made mutants of the bench (``tb/README.rst``) are caught.
