signoff-08: releases 1.4 and 1.5 at both lane counts, one whole run
=====================================================================

``make signoff RECORD=1 RELEASE=1`` ran in a fresh clone of commit
``8d5c39a``, beside the locked limits and the locked bench, with an empty
build folder. It built release 1.4's four levels (the two-lane block in
``build/``, the one-lane derivative in ``build/lanes1``) side by side, ran
the sign-off command at each with the figures recorded and a release run of
each on the same layouts, made release 1.5's counter clear in metal on each
routed top (``tests/release15.sh``), signed off both changed tops the same
way, and ran the project's own checks on every layout. It ended after
3 h 47 min with ``98 passed, 0 failed``: every sign-off and release run gave SIGNOFF PASS,
and every own step passed in this run. The figures went to
``runs/signoff.csv``; they are equal to those of runs ``signoff-07`` and
``release15-01``, so that file did not change.

Verdicts
--------

Recorded runs::

  SIGNOFF PASS antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS antenna_1l: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS demap_1l: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS demap-r15: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS demap_1l-r15: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs (``signoff run --release``, same layouts, not recorded)::

  SIGNOFF PASS antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS demap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS antenna_1l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS demap_1l: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS demap-r15: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS demap_1l-r15: 31 passed; not applicable: antenna, rebuilt, faults

The 1.5 tops' ``frozen`` check passed against release 1.4's routed DEF of
the same run, and their ``goals`` check held cells added, removed, resized
and moved at 0 and rerouted nets at 14 (at most 17) and 24 (at most 25).

The synthesized netlists of the four release 1.4 levels are byte for byte
those of run ``signoff-07`` (SHA-256 ``64b87842a772``, ``aeecaf8c4310``,
``23ecd327a7ee`` and ``ed3b3d7fb39a``). The routed DEFs of all six levels
and both changed netlists are byte for byte those that runs
``release15-01`` and ``-02`` signed off (two-lane top ``bd024c667fbd``, 1.5
top ``2f085fe334d3``, one-lane 1.5 top ``2fd83892acc6``). Only the GDS
files differ, by their time stamps.

Figures
-------

=========================  ============  ============  ============  ============  ============  ============
Figure                     antenna       demap         demap-r15     antenna_1l    demap_1l      demap_1l-r15
=========================  ============  ============  ============  ============  ============  ============
setup, SS (ps)             +36.0         +24.1         +23.9         +45.7         +48.1         +48.1
hold, worst corner (ps)    +7.4          +6.7          +6.8          +6.8          +14.6         +14.7
static drop VDD, VSS (%)   0.36, 0.28    0.97, 1.11    0.97, 1.11    0.32, 0.30    1.13, 1.36    1.13, 1.36
power, TT workload (mW)    80.91         377.69        377.69        43.95         217.88        217.88
mutants, all and control   27/30, 14/20  29/30, 20/20  29/30, 20/20  27/30, 15/20  27/30, 19/20  27/30, 19/20
synthesized cells          31,044        62,535        62,908        20,137        44,363        44,420
=========================  ============  ============  ============  ============  ============  ============

The mutant draws of the 1.5 tops were made on the patched RTL. Their
survivors are those of the release 1.4 tops: at two lanes the write queue's
count, at one lane also the LLR saturation compare, the write queue's
valid and a line select in ``demap.sv``. Neither draw (``mutants.csv`` of
each run) drew a mutant in the changed counter lines of ``tag_control.sv``
or ``llr_buffer.sv``, so the bench's own hand mutants of ``tb/README.rst``
stand for that logic.

Release 1.5's own steps
-----------------------

``tests/release15.sh`` at each lane count (its log lines):

==========================================  ==============================  ==============================
Step                                        two lanes                       one lane
==========================================  ==============================  ==============================
change: cluster, spare gates, pins moved    ``spare_column_12``, 5, 38      ``spare_channel_west_3``, 9, 36
longest new connection (reach 48 um)        25.2 um                         50.7 um, beyond the reach
router violations, wiring faults            0, 0                            0, 0
``llr_ready`` setup SS before, after (ps)   +15.6, +15.7                    +51.1, +51.0
``llr_ready`` hold FF before, after (ps)    +32.0, +32.0                    +33.9, +33.9
nets on the ``llr_ready`` paths changed     0 of 100                        0 of 176
equivalence with the patched RTL            EQUIVALENT (36 s)               EQUIVALENT (27 s)
floorplan with the used spares              passed; gates left: column      passed; gates left: column
                                            403, south 102, channel_west    170, south 255, channel_west
                                            68, channel_east 17             59, channel_east 34
mask layers changed (XOR)                   M2-M6, V1-V5; front end         M2-M7, V1-V6; front end
                                            unchanged                       unchanged
pin file                                    passed                          passed
SLVT share, top                             6.7%                            6.1%
patched bench, both simulators              26 passed                       24 passed
scan shift                                  21 passed                       21 passed
four-state reset                            7 passed                        7 passed
gate-level workload and back-pressure       2.0000 REs per cycle, latency   1.0000 RE per cycle, latency
                                            28, loop 21                     28, loop 21
gate-level clear runs (4)                   passed                          passed
flat timing with the 1.5 top                40 passed; +23.5 ps setup SS,   40 passed; +40.5 ps setup SS,
                                            +5.5 ps hold FF                 +8.0 ps hold FF
views of release 1.5                        written                         written
block SDC check                             6 passed, 0 failed              6 passed, 0 failed
spare activity with the used spares         6 passed: 5 used, each active   6 passed: 9 used, each active
sign-off and release run                    SIGNOFF PASS 30, release 31     SIGNOFF PASS 30, release 31
==========================================  ==============================  ==============================

The two-lane ``llr_ready`` figures are the flow's, on extracted wires; its
sign-off setup is +23.9 ps because sign-off's worst path at that top is
not this one.

Release 1.4's own steps
-----------------------

At each lane count: SRAM gating against release 1.1 (EQUIVALENT), read
timing with the assertions, floorplan of both levels, scan shift of both
levels, equivalence of both levels, four-state reset on the RTL and both
netlists, the gate-level workload and back-pressure runs, flat timing
(40 passed each), the pin file, the SRAM clocking and spare activity checks
of both levels, the slack, router violation and bump checks (14 passed
each), and the metal-only trial with sign-off's frozen check at both levels
passed. The two faults that failed six steps in run ``signoff-07`` did not
recur.

Review item 1 of release 1.4 asked that every own step pass in the same
run. In this run all of them passed at the first attempt.

Time
----

The two-lane top's recorded sign-off took 60 minutes and its release run
47; the 1.5 top's sign-off took 46 minutes and its release run
45 minutes. The one-lane top's four runs took 33 to 40 minutes each.
The lanes ran side by side on cores 0 to 6 and 7 to 14.

Not checked
-----------

Everything that ``signoff`` and the own steps above check ran in this run.
The items that stay open are those that the README lists (the one-lane
reach miss, mask cost of whole-net reroutes, the decap without a sign-off
view and the rest); this run changes none of them.
