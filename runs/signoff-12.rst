signoff-12: release 1.7's grade, signed off after the clock slew ECO
=====================================================================

``make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2`` ran in a fresh clone of
commit ``e70323e``, beside the locked limits. The build folder held the
grade's levels as run ``signoff-11`` left them: the layouts of run
``signoff-10`` with the top taken through the clock slew ECO stage
(``runs/signoff-11.rst``). Make found every stage up to date (each flow step
passed in 1 to 5 s). The run took 2 h 4 min (19:57 to 22:02), beside a CI
run from 20:08 to 20:54.

The ECO's part is one leaf buffer: ``clkbuf_leaf_214_clk_core``, which
clocks 34 of the LLR station's registers, is a BUFx8 in place of a
DECAPx10 1.35 um from where the BUFx5 stood, and its two nets are routed
again. The grade's routed netlist is the one that ``tests/netlist_hashes.txt``
lists, and CI's build from an empty folder at ``c07853d`` gave it again.

Verdicts
--------

::

  SIGNOFF PASS antenna_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS antenna_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release run)
  SIGNOFF PASS demap_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS demap_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release run)

Clock excerpt of ``demap_1g2``::

  pass slew/func/TT 47.398 ps (at most 60), u_station.entry[285]$_DFFE_PP_/CLK; 0 of 13371 pins over
  pass slew/shift/TT 47.398 ps (at most 60), u_station.entry[285]$_DFFE_PP_/CLK; 0 of 13371 pins over
  pass port_skew/func/SS/clk_core 0.018975 ns (at most 0.04165), u_station.entry[62]$_DFFE_PP_/CLK at 0.3994, mean 0.3804; 0 of 587 port registers over

In run ``signoff-10`` the slew read 60.399 ps at ``u_station.entry[249]``,
7 pins over, and the port skew 0.0194 ns.

Figures
-------

==========================  =============  =============
Figure                      antenna_1g2    demap_1g2
==========================  =============  =============
setup, SS (ps)              +1.9           +17.3 (was +17.8)
hold, worst corner (ps)     +9.0           +12.4
clock slew, TT (ps)         44.1           47.4 (was 60.4)
drop VDD, VSS (%)           0.39, 0.38     1.27, 1.22
power, TT workload (mW)     95.14          445.93
mutants, all and control    27/30, 15/20   29/30, 20/20
synthesized cells           34,048         65,688
==========================  =============  =============

The top's worst setup path is ``smp_q3[4]`` into the sample station
(``smp_station_q[100]``), as before; the ECO took 0.5 ps from it, since the
mean clock arrival that the sample budget counts from moved. The summed drop
is 1.66% (VDD) and 1.60% (VSS) of 3.0%. Flat timing across both levels: setup
+17.3 ps at SS, hold +9.7 ps at FF (40 passed, 0 failed).

The block SDC check passed with the hand-off files written again on this
layout, 39 figures agreeing at each of the six mode and corner pairs:

=====  ======  ==========  =========  =========
Mode   Corner  Setup (ps)  Hold (ps)  Endpoints
=====  ======  ==========  =========  =========
func   SS      17.3        38.8       28,110
func   TT      116.0       26.4       28,110
func   FF      155.8       12.4       28,110
shift  SS      6,052.2     39.5       14,639
shift  TT      6,353.1     29.3       14,639
shift  FF      6,519.3     16.1       14,639
=====  ======  ==========  =========  =========

Own steps
---------

``make signoff`` ended with ``31 passed, 0 failed``
(``build/grade1g2/signoff/logs/results.txt``). Every own step of the grade
passed: the flows, the floorplan checks with spares, chains and decap (the
top's on ``9_eco.def``), scan shift through every chain, equivalence of both
netlists to the RTL, the four-state reset on the RTL and the netlists, the
gate-level workload and back-pressure runs with the store and bank checks
bound to the netlists (loop 23 cycles), flat timing, the pin file, the block
SDC check, the summed drop, SRAM clocking and spare activity at the
workload, the metal-only trials with the frozen check, the SLVT shares
(17.4% and 11.0%) and the slack check (14 passed).

What was not run
----------------

- The block's and the derivative's levels; their layouts are byte for byte
  those of run ``signoff-10``, which signed them off without release runs.
- The grade's layouts were not built again in this run; CI's build from an
  empty folder gave the same netlists.
- Commit ``c07853d``, after this run, changes the bench's ``reset_slot`` runs
  only (the reset's distance from the acknowledge as a plusarg, and four
  more runs outside the sign-off bench).
