signoff-06: release 1.3, both lane counts from a clean build
============================================================

``make signoff RECORD=1 RELEASE=1`` ran in a fresh clone of commit
``78827ba``, beside the locked limits and the locked bench, with an empty
build folder. It built the two-lane block (``build/``, flow on cores 0 to 3,
sign-off on 0 to 6) and the one-lane derivative (``build/lanes1``, flow on 7
to 10, sign-off on 7 to 13) side by side, ran the sign-off command at all
four levels with the figures recorded, then a release run of each level on
the same layouts, and the project's own checks on those layouts. It ended
after 2 hours 25 minutes with ``46 passed, 0 failed``. The figures went to
``runs/signoff.csv``.

Verdicts
--------

::

  SIGNOFF PASS antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS antenna_1l: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS demap_1l: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release runs (``signoff run --release``, same layouts, not recorded)::

  SIGNOFF PASS antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS demap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS antenna_1l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS demap_1l: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run cannot record, so each level has one recorded run and one
release run. Record is not applicable in a run that writes the record. The
two-lane top's sign-off took 51 minutes and the derivative's 36, most of it
in DRC. The top's ``levels`` check read each partition's recorded verdict,
and the goals passed: at ``demap`` 2 REs per cycle, latency 28, loop 21, die
area 170,482 um2 (at most 170,500) and power 376.99 mW (at most 420); at
``demap_1l`` 1 RE per cycle, latency 28, loop 21 and die area 116,903 um2 (at
most 120,000).

Both levels' two-lane netlists (``synth.v``) are byte for byte those of run
``signoff-05``. Their layouts are not, because the partition is now placed
with setup repair on legal places (``runs/antenna-place-05.rst``), which
also moves the top's timing through the partition's new views.

Figures
-------

==================================  ==============  ==============  ==============  ==============
Figure                              antenna         demap           antenna_1l      demap_1l
==================================  ==============  ==============  ==============  ==============
setup, SS (ps)                      +16.4           +32.5           +19.2           +34.9
hold, worst corner (ps)             +8.0            +10.4           +6.7            +13.6
static drop VDD, VSS (%)            0.27, 0.27      1.09, 1.07      0.32, 0.29      1.21, 1.02
power, TT workload (mW)             80.68           376.99          43.75           216.92
die (um2)                           30,530          170,482         17,636          116,903
synthesis cells                     31,044          62,535          20,137          44,363
mutants, all and control            27/30, 14/20    29/30, 20/20    27/30, 15/20    27/30, 19/20
placed setup WNS, ideal clocks      met             met             met             met
==================================  ==============  ==============  ==============  ==============

Flat timing of each lane count's four partition netlists in its top, with
their own parasitics: +24.7 ps setup (SS) and +8.0 ps hold (FF) at two
lanes, +25.6 ps and +8.6 ps at one lane, every bus between the levels
meeting its budget (40 checks each).

The derivative's power at the TT workload, by group, from
``flow/power_breakdown.py`` on this run's reports:

====================================  ===========  ===========
group                                 antenna_1l   demap_1l
====================================  ===========  ===========
total (sign-off ``power_mw``)         43.75 mW     216.92 mW
clock network (tree, clock gates)     2.12 mW      4.53 mW
registers                             7.16 mW      13.21 mW
combinational logic                   4.24 mW      7.66 mW
SRAMs, Liberty view                   2.24 mW      0.52 mW
SRAMs, fixed 4.0 mW each              28.00 mW     16.00 mW
four partitions                                    175.01 mW
leakage                               0.93 mW      0.58 mW
====================================  ===========  ===========

Each of the derivative's store macros is clocked in exactly the 1,024
cycles in which it is enabled (macro 6 in its 192), and the LLR buffer's in
none. The fixed 4 mW a macro is 128 mW of the derivative's 216.9 mW. The
two-lane block draws 376.99 mW (release 1.2: 378.0 mW), its partition
80.68 mW.

Own checks
----------

==========================================  ==============================  ==============================
Step                                        two lanes                       one lane
==========================================  ==============================  ==============================
SRAM gating against release 1.1, both       EQUIVALENT (37 and 56 s)        EQUIVALENT (27 and 39 s)
levels
read timing, bench with the assertions      26 runs passed                  24 runs passed
SRAM clocking, partition and top            passed, clocked = enabled       passed, clocked = enabled
scan shift, partition and top               19 and 20 checks passed         19 and 20 checks passed
equivalence, partition (synth, final)       EQUIVALENT                      EQUIVALENT
and top (final)
four-state reset: RTL, partition netlist,   passed                          passed
both final netlists
gate-level workload and back-pressure       2.0000 REs per cycle, latency   1.0000 RE per cycle, latency
on both final netlists                      28, loop 21                     28, loop 21
flat timing                                 40 passed                       40 passed
pin file                                    passed, no pin moved            passed, no pin moved
SLVT share, partition and top               12.3% and 7.8%                  8.2% and 5.4%
slack, router violations and bumps          14 passed, 0 failed             14 passed, 0 failed
==========================================  ==============================  ==============================

Views
-----

``make views`` and ``make BUILD=build/lanes1 LANES=1 views`` wrote the
hand-off views of both blocks, and ``make block-sdc-check
BLOCK_SDC_WRITE=1`` at each lane count wrote and checked the hand-off
constraints (all 39 figures agree at every mode and corner). These ran on
the layouts of a run at ``7268e88``, whose final DEFs and netlists at all four
levels are byte for byte those of this run, one thread at a time. ``make
demap-picture`` drew ``doc/demap_layout.png`` and ``doc/demap_1l_layout.png``
from this run's GDS.

Earlier attempts
----------------

Three earlier starts of the same command were stopped and are not
recorded. At ``b176c40`` each sign-off step stopped at once, because a
release run cannot record, so ``RELEASE=1`` now adds a separate release run.
At ``3d08268`` the gate-level check of ``antenna_1l`` failed on the SRAM read
timing assertions, which then left ``rtl/`` for ``make read-timing``
(``runs/equivalence-gating-01.rst``). At ``7268e88`` the two-lane
partition's control mutants fell to 13 of 20, which returned the two-lane
held-part write to release 1.2's text (``runs/synth-lanes1-02.rst``).
