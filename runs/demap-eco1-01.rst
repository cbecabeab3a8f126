Release 1.1 ECO, trial rounds
=============================

Release 1.1 makes SEQ_ERRORS and DROPS stop at 0xFFFF (*Adrift-DEMAP
interface*, Registers). The change is the patch ``eco/release-1.1.patch``,
which holds a one-line change in each of ``tag_control`` and ``llr_buffer``,
the reference model's read of SEQ_ERRORS and the bench's overflow tail. The
ECO stage (``make eco-layout``) starts from release 1.0's routed top
(``build/demap/10_finish.odb``), which ``make`` still builds byte for byte,
and writes ``build/demap_eco1/``. The rounds below ran on the layouts of
signoff-03, one after another, each from the same start.

Patched synthesis
-----------------

Synthesis of the patched sources with release 1.0's settings (leakage price
0.04, the first that keeps SLVT under 32%) gave 62,954 cells against
62,181, because it maps the whole netlist afresh and names every gate anew.
Registers keep their names, so they are what the two netlists share.

Finding what changed
--------------------

A first ``flow/eco_patch.py`` compared the two netlists by structure, with
registers, macros and ports as leaves. It found 9,188 of 27,511 register
inputs changed, because synthesis restructures logic that the patch never
touched. The script now simulates both netlists on the same 1,792 patterns,
in seven groups with densities of ones from 0.03 to 0.995, so that the top
count of a 16-bit counter shows up. That finds exactly the 32 inputs of
``u_tracker.seq_errors`` and ``u_buffer.drops``. A net whose values match a
start net is taken from the start. The match rests on simulation only, and
the equivalence proof of the routed ECO netlist against the patched RTL is
what checks it.

Rounds
------

======  =====================================================  =====  =====  =====  ========  =========  ========
round   change                                                 added  swept  moved  rerouted  ss setup   ff hold
======  =====================================================  =====  =====  =====  ========  =========  ========
start   release 1.0 routed top (flow's extraction)             --     --     --     --        +10.0 ps   +10.9 ps
1       cone copy down to the nearest matching start net       64     53     0      174       -68.4 ps   +10.9 ps
2       a start net serves only if no deeper than the new one  82     76     0      177       -23.9 ps   +10.9 ps
3       repair_design and repair_timing on the global routes   331    76     13     516       +15.6 ps   +4.7 ps
4       as 3, start cells and nets untouched by repair         87     76     1      265       +10.0 ps   +10.9 ps
5       as 4, a start cell that repair moved is put back       87     76     0      265       +10.0 ps   +10.9 ps
======  =====================================================  =====  =====  =====  ========  =========  ========

Slack is the flow's own, on extracted wires after fill. The worst setup path
of rounds 4 and 5 is release 1.0's own (+10.0 ps), not a path of the ECO.
"rerouted" counts the nets whose wires were taken off in rounds 1 and 2, the
router's changed nets in round 3 and sign-off's ``nets_rerouted`` in rounds 4
and 5.

Round 1 reused release 1.0's ripple chain of the increment (``_073032_`` to
``_073049_``, 13 levels from ``drops[0]``) as the all-ones detector and put
five new levels behind it::

  122.72  536.78 v u_buffer.drops[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   43.01 1033.80 ^ _073049_/Y (AND2x2_ASAP7_75t_R)
   48.49 1082.29 ^ eco1_3/Y (AND3x1_ASAP7_75t_L)
  100.95 1326.75 v eco1_13/Y (AO332x1_ASAP7_75t_R)
         -68.40   slack (VIOLATED)

Round 2 takes a start net only where it is no deeper than the patched
netlist's net of the same function, so the new logic keeps synthesis's depth.
What was left was the enable's inverter driving all 16 bits of ``drops``
(-23.9 ps).

Round 3 repaired timing on the global routes with nothing held, and
repair_design put 196 slew buffers on start nets. Its own legalization also
moved 13 start cells in the south strip, and the router then rewired 516
nets, 10 clock nets among them. The hold slack of a shift path
(``u_slicer.magnitude_1[69]`` to ``u_llr.term_2[191]/SI``) fell from over
10.9 ps to 4.7 ps. In round 4 every start cell and every start net without a
pin on a new cell is dont_touch while repair runs, and repair then resized
the new cells and added five buffers. repair_design still moved one start
cell (``load_slew7099``, 0.27 um), although it was dont_touch. Round 5 puts
any start cell that repair moved back in its place before the new cells are
legalized, with every start cell FIRM. A first try set them LOCKED, and the
legalizer moved three of them aside for resized new cells.

What the router moved
---------------------

In round 5, 102 nets that the start and the ECO share have other wires. 95
of them have pins that the ECO changed: register outputs that now also feed
new gates, and nets that lost a swept gate. The other 7 (``_000114_``,
``_012845_``, ``_012927_``, ``_018580_``, ``_065063_``, ``net4258``,
``net5228``) are neighbours that the router rewired around the new wires. No
clock net moved, and M8 and M9 are unchanged (sign-off's ``frozen`` check).
That is acceptable, because the router moves a neighbour only to clear a
spacing conflict, and every moved net is timed again on extracted wires in
the ECO's sign-off, where setup, hold and the electrical limits pass.

Checks on round 5
-----------------

Against the layout of round 5, a trial ``signoff run`` of
``signoff/demap_eco1.toml`` passed every check it had reached when this
record was written, frozen among them (no change to ports, pins, pin order,
outline, clock tree, the start cells' places or M8 and M9, the 76 swept cells
excepted). The project's own checks passed: scan shift through every
chain (19 checks), equivalence of the routed ECO netlist with the patched RTL (27 s),
the pin file against ``doc/pins.txt``, flat timing with the partitions (40
checks), and the four-state reset. The sign-off run of record is in
``runs/signoff-04.rst``.

The SLVT share of each final netlist is now measured by
``flow/cell_report.py`` in ``make signoff`` and CI: 13.5% for the partition,
8.4% for the top and 8.4% for the ECO. With ``--slvt-max 5`` the same script
fails on the ECO's netlist (``SLVT share 8.4% is over 5%``, exit 1).
