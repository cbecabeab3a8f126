signoff-11: the grade after the clock slew ECO, stopped
========================================================

``make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2`` ran in a fresh clone of
commit ``97980bc`` (the clock slew ECO stage), in a build folder that held
the grade's levels of run ``signoff-10`` with the top taken through the new
stage (``make GRADE=1g2 demap-finish``). Make found every stage up to date
but the top's pin stage, whose stamp names the pin file by its absolute path
and which wrote the same database again. The run was stopped in the top's
release run, once both failures below were known.

The ECO stage on the grade's top
--------------------------------

::

  find: worst clock pin slew 63.0 ps at the typical corner, 27 of 13379 pins over 55 ps
  find: clkbuf_leaf_214_clk_core drives clknet_leaf_214_clk_core (34 pins): BUFx5_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, worst pin 63.0 to 53.0 ps
  apply: clkbuf_leaf_214_clk_core is BUFx8_ASAP7_75t_SL in place of decap_south_2222 (DECAPx10_ASAP7_75t_R), 1.350 um from where it was
  apply: 2 nets routed again
  apply: 0 detailed route violations
  check: worst clock pin slew 46.2 ps at the typical corner, 0 of 13379 pins over 55 ps

The fill stage after it: 0 detailed route violations after fill, 0 wiring
faults, final SS setup +14.0 ps and hold +39.1 ps, FF setup +155.0 ps and
hold +13.5 ps (+13.7, +39.1, +154.9 and +13.5 ps before the ECO).

The stage's first version let the legaliser place the wider buffer. It moved
the buffer 215.352 um, to the nearest gap wide enough, and the check step
stopped the stage: ``check: worst clock pin slew 271.6 ps at the typical
corner, 34 of 13379 pins over 55 ps``. The buffer now takes the place of the
nearest decap cell that holds it.

On the block's and the one-lane top, whose finds list nothing (worst pins
51.1 and 44.3 ps), the stage copies the routed database, and ``final.def``,
``final.v`` and ``final.gds`` are byte for byte those of run ``signoff-10``,
so that run's sign-off of both stands.

Verdicts
--------

::

  SIGNOFF PASS antenna_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS antenna_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release run)
  pass slew/func/TT 47.398 ps (at most 60), u_station.entry[285]$_DFFE_PP_/CLK; 0 of 13371 pins over
  pass slew/shift/TT 47.398 ps (at most 60), u_station.entry[285]$_DFFE_PP_/CLK; 0 of 13371 pins over
  fail pending/slew/func/TT nothing fails under the pending row demap_1g2:clocks:slew/func/TT: remove the row
  fail pending/slew/shift/TT nothing fails under the pending row demap_1g2:clocks:slew/shift/TT: remove the row
  SIGNOFF FAIL demap_1g2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The clock slew passed (47.398 ps, was 60.399 ps), and the clock check failed
only on the two rows of ``signoff/pending`` that the commit still held,
which sign-off fails once nothing fails under them. The top's figures:
setup +17.3 ps at SS (was +17.8), hold +12.4 ps, 445.93 mW at the TT
workload, drop 1.27% and 1.22%.

The project's block SDC check failed at all six mode and corner pairs, 11 of
39 figures apart by up to 2.9 ps: the hand-off files give the port budgets
against the clock arrival of the register nearest the mean arrival, which
the ECO moved. The files were written again on this layout
(``make GRADE=1g2 BLOCK_SDC_WRITE=1 BLOCK_SDC_JOBS=6 block-sdc-check``).

Every other own step passed: floorplan checks, scan shift, equivalence,
four-state reset, the gate-level runs, flat timing (setup +17.3 ps at SS,
hold +9.7 ps at FF; +17.9 and +9.7 before), the pin file, summed drop, SRAM
clocking, spare activity and the metal-only trials with the frozen check.
make's tally was not reached. The rows were taken out, and run
``signoff-12`` ran the grade again with the new hand-off SDC.
