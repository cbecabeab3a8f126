signoff-07: release 1.4, spare cells and decap at all four levels
=================================================================

``make signoff RECORD=1 RELEASE=1`` ran in a fresh clone of commit
``59590b9``, beside the locked limits and the locked bench, with an empty
build folder. It built the two-lane block (``build/``) and the one-lane
derivative (``build/lanes1``) side by side with spare clusters and decap in
every level, ran the sign-off command at all four levels with the figures
recorded, a release run of each level on the same layouts, a metal-only
trial change on each level's routed layout through sign-off's frozen check,
and the project's own checks. It ended after 2 hours 43 minutes with
``52 passed, 6 failed``. The six failures came from two script faults, which
Own checks describes. The figures went to ``runs/signoff.csv``.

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

No configuration needed an entry for the spares. Structure, equivalence
(``equiv`` and ``rtl``), crossings, constrained, clocks and electrical all
passed with the spare cells in the netlists: the spare flops, clocked on the
tree with tied inputs, are neither unconstrained endpoints nor unclocked
registers, and the open outputs and tied inputs are not flagged. The decap
cells passed DRC and LVS. The two-lane top's sign-off took 66 minutes, of
which DRC took most, against 51 minutes at release 1.3, since the decap
cells add shapes to check.

All four synthesized netlists (``synth.v``) are byte for byte those of run
``signoff-06`` (SHA-256 ``64b87842a772``, ``aeecaf8c4310``,
``23ecd327a7ee`` and ``ed3b3d7fb39a`` at the start). Pins, pin files,
outlines, partition places, channels, bumps and grid are release 1.3's.

Figures
-------

==================================  ==============  ==============  ==============  ==============
Figure                              antenna         demap           antenna_1l      demap_1l
==================================  ==============  ==============  ==============  ==============
setup, SS (ps)                      +36.0           +24.1           +45.7           +48.1
hold, worst corner (ps)             +7.4            +6.7            +6.8            +14.6
static drop VDD, VSS (%)            0.36, 0.28      0.97, 1.11      0.32, 0.30      1.13, 1.36
power, TT workload (mW)             80.91           377.69          43.95           217.88
utilization, decap and fill out     80.25%          82.57%          78.94%          73.55%
spare clusters, cells               19, 361         35, 665         16, 304         31, 589
decap (um2)                         2,008           21,302          1,308           22,976
mutants, all and control            27/30, 14/20    29/30, 20/20    27/30, 15/20    27/30, 19/20
==================================  ==============  ==============  ==============  ==============

Release 1.3 (run ``signoff-06``) had setup +16.4, +32.5, +19.2 and
+34.9 ps, hold +8.0, +10.4, +6.7 and +13.6 ps, power 80.68, 376.99, 43.75
and 216.92 mW, and utilization 80.20%, 82.56%, 78.70% and 73.51%. The
partitions' setup grew (the 10 ps setup margin of repair, run
``spares-01``). The two-lane top's fell by 8.4 ps and the one-lane top's
rose by 13.2 ps. The two-lane
top's worst path is the LLR port's ``llr_ready`` into the station, inside
its 475 ps budget. The two-lane partition's drop on VDD rose from 0.27% to
0.36%, under the 0.5% limit.

Flat timing of each lane count's four partition netlists in its top:
+23.5 ps setup (SS) and +5.5 ps hold (FF, the samples) at two lanes, and
+40.5 ps and +8.0 ps at one lane, every bus within its budget (40 checks
each). Release 1.3 had +24.7 and +8.0 ps, and +25.6 and +8.6 ps.

Power
-----

The two-lane block draws 377.69 mW at the TT workload (release 1.3:
376.99 mW), its partition 80.91 mW (80.68). The spares' own power, from
sign-off's instance power, is 24.1 uW a partition and 44.4 uW in the top,
almost all the spare flops' clock power, with 0.03 and 0.06 uW of leakage.
The kit's Liberty has no decap cell, so sign-off counts no decap power; the
cells' simulated leakage (79 pA/um2, run ``spare-plan-01``) is 0.16 uA a
partition and 1.7 uA in the top. The rest of the change, 0.56 mW in the
block, follows the new layouts: the partition's clock network draws
3.36 mW (3.23) and its registers 11.58 mW (11.51). The derivative draws
217.88 mW (216.92).

The spare activity check (``tests/spare_activity.py``), run after this
run on its four sign-off folders, found no spare pin toggling in the
workload but the spare flops' clocks, and every spare flop clocked (361,
665, 304 and 589 cells).

Metal-only trial
----------------

Each level's routed layout was copied as the start of a metal-only change
(``make LEVEL-metal-start``), and a trial change drove one spare inverter's
input from another's output with an incremental route of the two nets
(``make LEVEL-metal-trial``). Sign-off's frozen check with
``signoff/LEVEL_metal.toml`` (base layers, ports, pins, pin order and
outline kept):

==============  ======  =================================================
level           frozen  cells added, removed, resized, moved; nets rerouted
==============  ======  =================================================
``antenna``     PASS    0, 0, 0, 0; 2
``antenna_1l``  PASS    0, 0, 0, 0; 2
``demap``       PASS    0, 0, 0, 0; 2 (run again, see below)
``demap_1l``    PASS    0, 0, 0, 0; 2 (run again, see below)
==============  ======  =================================================

Own checks
----------

==========================================  ==============================  ==============================
Step                                        two lanes                       one lane
==========================================  ==============================  ==============================
SRAM gating against release 1.1             EQUIVALENT                      EQUIVALENT
read timing, bench with the assertions      passed                          passed
floorplan, spares and decap, both levels    passed                          passed
scan shift, partition and top               20 and 21 checks passed         20 and 21 checks passed
equivalence, partition and top              EQUIVALENT                      EQUIVALENT
four-state reset, RTL and netlists          passed                          passed
gate-level workload and back-pressure       2.0000 REs per cycle, latency   1.0000 RE per cycle, latency
                                            28, loop 21                     28, loop 21
flat timing                                 40 passed                       40 passed
pin file                                    passed, no pin moved            passed, no pin moved
SLVT share, partition and top               14.4% and 6.7%                  8.2% and 6.1%
slack, router violations and bumps          14 passed, 0 failed             14 passed, 0 failed
SRAM clocking, partition and top            failed in the run, passed       failed in the run, passed
                                            when run again                  when run again
metal trial and frozen, partition           passed                          passed
metal trial and frozen, top                 frozen failed in the run,       frozen failed in the run,
                                            passed when run again           passed when run again
==========================================  ==============================  ==============================

Six steps failed in the run, and none of them on the layouts:

* The SRAM clocking check stopped at all four levels with "too many values
  to unpack". The power breakdown it imports had gained a third return
  value for the spares' power. Commit ``39ab07b`` takes it, and the check
  then passed on this run's four folders (13, 4, 7 and 4 SRAMs clocked in
  exactly their enabled cycles).
* The frozen check of both tops stopped at "there is no file
  .../metal_trial/antenna/abstract/antenna.lef": the top's configuration
  reads the partition's views under the build folder, which the trial
  folder did not hold. Commit ``894e459`` copies them in, and the top trials
  and frozen checks then passed on this run's layouts.

Views
-----

``make views`` and ``make BUILD=build/lanes1 LANES=1 views`` wrote the
hand-off views of both blocks from this run's layouts, and ``make
block-sdc-check BLOCK_SDC_WRITE=1`` at each lane count wrote and checked the
hand-off constraints: 6 passed, 0 failed at each, all 39 figures agreeing
at every mode and corner. ``make demap-picture`` drew
``doc/demap_layout.png`` and ``doc/demap_1l_layout.png`` from the same
layouts. These ran with one thread on the run's build folder, from the
project's checkout after commit ``2daaef7``, whose flow scripts are the
run's.

Review of release 1.3
---------------------

The two-lane partition's setup fell from +23.0 ps (release 1.2) to +16.4 ps
(release 1.3). Its worst paths at release 1.3 were the sample inputs
through three or four hold buffers into ``u_ingress.sample_pipe``, at the
south end of the logic strip, with the worst chains holding one more BUFx4
and one fewer BUFx2 than at release 1.2. Its worst register path had
fallen from +43.4 to +24.7 ps, because setup repair on legal places had
swapped fewer of the lane datapath's carry cells to SLVT. The 1.2 figures
come from release 1.2 built again from commit ``352fd32`` (sign-off
slack check: +23.02 ps setup, +7.01 ps hold), the 1.3 figures from run
``signoff-06``:

====  ==========  =============  =============================  ===============
Rank  Slack (ps)  Start          End                            Place (x, y um)
====  ==========  =============  =============================  ===============
1.2   +23.02      ``smp_i[11]``  ``u_ingress.sample_pipe[11]``  154.5, 1.5
1.2   +23.08      ``smp_i[12]``  ``u_ingress.sample_pipe[12]``  154.2, 2.6
1.3   +16.38      ``smp_q[22]``  ``u_ingress.sample_pipe[54]``  165.5, 1.8
1.3   +18.56      ``smp_q[19]``  ``u_ingress.sample_pipe[51]``  164.9, 1.5
====  ==========  =============  =============================  ===============

At release 1.4 the partition's setup is +36.0 ps. Its worst paths are now
lane datapath register paths (``gen_lane[0].u_predictor.h_pred_i[2]`` to
``gen_lane[0].u_matched_filter.product_ii[25]`` at +36.0 ps, then the
lane 1 error unit's square at +37.1 ps), and the worst sample input is
``smp_i[22]`` at +40.0 ps. 176 endpoints lie under 60 ps, against 196 at
release 1.3. The spares and decap did not take this margin: repair's 10 ps
setup margin gave it back (run ``spares-01``, rounds 2 and 3).

The derivative's 67 um south strip holds 15 of the one-lane top's 31
clusters, since 4,386 of its registers lie there, and 18,067 um2 of its decap, 79% of the top's.

Not checked
-----------

The decap's capacitance and leakage come from simulation of the kit's
cells, not from sign-off, which has no decap view. Droop is not simulated.
No metal-only change that alters the function was tried; the trial rewires
spare cells only, so sign-off's equivalence and timing checks were not run
on a trial layout.
