spare-plan-01: spare cells and decap for release 1.4
====================================================

This run derives the spare-cell clusters and the decap area that release
1.4 places in the base layers of every level. All layout and power figures
come from the final layouts and the TT workload power of run ``signoff-06``
(release 1.3). The plan itself is in *Physical design*, section "Spare cells
and decoupling capacitance".

Spare cells
-----------

Release 1.1 needs, per saturating counter, a 16-bit all-ones detector and
a hold term in the enable: 8 NAND2, 4 NOR2 and 2 NAND2 for the detector,
then an OAI21 and an INV, 16 gates. Both counters take 32 gates and neither
a flop nor a clock gate. The ECO that shipped it added 87 cells (82 cone
cells and 5 repair buffers) and swept 76, as *Release 1.1 ECO, trial
rounds* records. The ECO's build folder was not on this machine, so the
cell types of those 87 cells were not listed. The two that the record names
(``AND3x1_ASAP7_75t_L``, ``AO332x1_ASAP7_75t_R``) show that synthesis
rebuilt the cone with complex gates that a spare cluster would not hold.

A cluster holds 19 cells, 1.968 um2, 3.672 um wide in two rows: 6 NAND2x1,
4 NOR2x1, 2 INVx1, BUFx2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, one SDFHx1 and
one TIELOx1 (all RVT). One counter fix fills two clusters.

Spacing
-------

One metal-only connection gets 10% of the period at SS (95 ps). With the
M2 to M6 mean RC (26.8 ohm/um, 0.175 fF/um) and an x1 driver (6.4 ps/fF on
the SS RVT tables of NAND2x1 and SDFHx1):

::

  L   48 um  C   9.33 fF  driver + 54.3  wire   6.6  slew 142.8  receiver + 31.4  total   92.3 ps <= budget
  L   50 um  C   9.68 fF  driver + 56.6  wire   7.1  slew 147.7  receiver + 32.3  total   96.0 ps

D is 48 um and the grid pitch 43.2 um, which leaves 10% of D for a
cluster pushed aside by a tap or another cluster. A first count, with a
cluster on the register nearest each grid square's centre and one more
wherever a register was left over 43.2 um away, gave these figures on the
release 1.3 layouts:

===============  ================  ========  =================
Level            Registers         Clusters  Farthest register
===============  ================  ========  =================
``antenna``      6,833             24        42.1 um
``antenna_1l``   4,599             15        41.8 um
``demap``        12,929            29        42.6 um
``demap_1l``     9,651             30        38.6 um
===============  ================  ========  =================

The flow places a cluster at every grid point of a region instead, where a
register lies within D of the point, so its counts differ a little. They
are given in the layout records of release 1.4.

Decap
-----

``flow/decap_capacitance.py`` simulates the kit's decap cells at TT, 0.7 V
and 25 C:

::

  cell                   width um area um2  C ac fF C step fF  fF/um2  leak pA  pA/um2
  DECAPx1_ASAP7_75t_R       0.216   0.0583    0.560     0.562    9.61     2.50   42.89
  DECAPx10_ASAP7_75t_R      1.188   0.3208    5.360     5.378   16.71    25.47   79.39

The need is the charge of the clock network and registers in one cycle
over a 35 mV droop (5% of VDD), less half of the quiet logic capacitance.
``flow/power_breakdown.py`` gave the groups, for instance for the
partition:

::

  clock network (tree buffers, clock gates)         3.23 mW    4.0 %
  registers                                        11.51 mW   14.3 %

Each region keeps 10% of its free rows, and decap fills the rest of the
free rows up to the region's need. The table gives that first plan. The
need exceeds the free rows in every region with most of the registers, so
the flow takes the simpler rule of 90% of every region's free sites, which
adds decap in the top's south strips and channels beyond their need at no
measurable cost.

==============  ==========  ==========  ===========  ==========  ==============
Level           Net need    Free area   Decap        Decap C     Decap leakage
==============  ==========  ==========  ===========  ==========  ==============
``antenna``     537 pF      2,552 um2   1,687 um2    28.2 pF     94 nW
``antenna_1l``  343 pF      1,689 um2   1,131 um2    18.9 pF     63 nW
``demap``       957 pF      24,015 um2  18,535 um2   310 pF      1.03 uW
``demap_1l``    644 pF      25,833 um2  22,003 um2   368 pF      1.22 uW
==============  ==========  ==========  ===========  ==========  ==============

The partitions can hold only about 5% of their need, and the top columns
29% (two lanes) and 16% (one lane). Power stays at the release 1.3 figures
to 0.1 mW (80.7 and 377.0 mW, 43.8 and 216.9 mW).

What was not checked
--------------------

No layout was built in this run. The routing of a metal-only fix is
untried. The cell types of the 87 cells of release 1.1 were not read,
because its build folder was missing. The simulator warns that the kit's
model card sets four parameters (``version``, ``coremod``, ``capmod``,
``nseg``) that the compiled BSIM-CMG model does not take, so the decap
capacitance rests on that model's defaults for them. The droop rule charges
a whole cycle to the decap and ignores the grid and package, which makes
the need an upper bound, and the credit for quiet logic uses the workload's
mean activity per pin. The SRAMs' own supply capacitance is not credited.
The script was seen to fail with a missing netlist (``PDK_ROOT`` wrong), with
ngspice off ``PATH``, with a netlist that lacks ``DECAPx4`` and with an
empty model file.
