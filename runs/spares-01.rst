spares-01: spare clusters and decap in the layouts of release 1.4
=================================================================

These trials put the plan of run ``spare-plan-01`` into the flow
(``flow/spares.tcl``) and built all four levels with it. Figures are the
flow's own (``report:`` lines, extracted wires after fill) unless a sign-off
run is named. Release 1.3's are those of run ``signoff-06``.

Rounds
------

=====  =====================================================  =========  ========  =========  ========
round  change                                                 partition  top       partition  top
                                                              SS setup   SS setup  FF hold    FF hold
=====  =====================================================  =========  ========  =========  ========
1.3    release 1.3 (run ``signoff-06``, two lanes)            +16.5 ps   +18.8 ps  +8.2 ps    +10.9 ps
1      first mix (20 cells, 50 um grid), decap 50% of free    +38.3 ps   +18.9 ps  +9.4 ps    +5.9 ps
2      planned mix (19 cells), 43.2 um grid, decap 90%        +10.9 ps   --        +7.1 ps    --
3      as 2, setup repair with a 10 ps margin                 +25.8 ps   +29.4 ps  +7.5 ps    +8.1 ps
4      as 3, edge and slot regions, decap split at edges      +25.8 ps   +15.6 ps  +7.5 ps    +6.0 ps
=====  =====================================================  =========  ========  =========  ========

Round 1 was run through sign-off's logic, timing and routing checks at the
two-lane partition (``--only size,equiv,rtl,structure,crossings,placement,
routing,constrained,slack,electrical,clocks``): all 11 passed, with
+43.5 ps setup and +9.2 ps hold. The spare flops, clocked on the tree with
tied inputs, are neither unconstrained endpoints nor unclocked registers,
and no check needed an entry for the spares.

Round 2 left the partition's worst multiply path
(``gen_lane[1].u_predictor.h_pred_i[3]`` to
``gen_lane[1].u_matched_filter.product_iq[26]``) at -3.0 ps after repair
on the global routes, and +10.9 ps after detailed routing. Its twelve FAx1
carry cells were LVT, as synthesized. With no setup margin, repair stops at
0 ps on the estimate, which is too little for the new cells around it, so
setup repair now keeps 10 ps (``SETUP_MARGIN``) at both levels. That brought
the partition to +25.8 ps, above release 1.3.

The floorplan check on the layouts of round 1 found registers outside every
region: 1,659 in the two-lane partition, most of them in the slot over its
lone SRAM and up to 47.7 um from a cluster, and 388 in the one-lane
partition, up to 60.6 um from one, in its 2.2 um west edge. The partition's
regions now include edge strips (2 to 8 um deep) and slots over a column.
In round 4, 311 registers of the two-lane partition (up to 44.8 um from a
cluster) and 201 of the one-lane partition (up to 37.9 um) lie outside every
region, in the SRAM halos and margins under 2 um, and the check prints them
as information.

The same check found decap cells reaching past their region, because a gap
was given whole to the region that held its centre. Round 4 splits a gap at
the region's edges. The top's flow slack then moved from +29.4 to +15.6 ps,
with only the decap placed differently. Its worst path is the LLR port's
``llr_ready`` into ``u_station.out_data[32]`` (475 ps port budget, two hold
buffers on it), whose wires run through the south strip's decap. The decap
cells carry M1 obstructions, so the router's pin access around them changes
with their places.

Top stitching failed in one build of round 3 with "chain 8 can only end on
a synchronizer's first stage". The clk_reg chain's order ended on two first
stages, and the old rule swapped the last member down the whole chain.
The chain now ends on the last member that is none.

Routing
-------

=====================  ========================  ========================
level                  release 1.3               round 4
=====================  ========================  ========================
antenna                19, then 22 gcell edges   10 gcell edges over the
                       over the adjusted         adjusted capacity, all
                       capacity, free tracks     with free tracks
antenna_1l             1                         2, then 1
demap                  2 first, 21 repaired      0 first, 3 repaired
demap_1l               2 first, 3 repaired       3 first, 4 repaired
=====================  ========================  ========================

Every level ended detailed routing with no violation, and the partitions'
5 and 3 markers between abutting SRAMs are release 1.3's. The decap goes in
after the first global route and before the second, so the second global
route above is the one that sees it.

Metal-only trial
----------------

``make antenna-metal-trial`` changed the first cluster's ``invx1_1`` input
from the tie net to ``invx1_2``'s output on the routed partition, by an
incremental route of the two nets. Sign-off's frozen check on it against the
release layout::

  PASS  frozen       5 of 5 items passed, 72 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

A start equal to the final layout is refused ("frozen.start is the final
layout itself"), so the check needs a change to compare.

Checks seen to fail
-------------------

Each new check was run once on a bad copy of a layout or report:

=====================================  ====================================================
Bad input                              Result
=====================================  ====================================================
placed DEF, one cluster removed        FAIL spares in logic_east (3 clusters for 4 grid
                                       points) and spare reach (54.4 um)
placed DEF, input on another tie net   FAIL spare ties (an input elsewhere)
chain file with a spare flop           FAIL scan chains (a spare flop in a chain)
routed DEF, decap of another region    FAIL decap cells (outside its region)
scan shift, a spare flop chained       FAIL (16 spare flops outside the chains, 1 in them)
activity, a spare output toggling      FAIL (a spare pin toggles)
=====================================  ====================================================

The first three ran on round 1's layouts, with its mix in the check's
settings, the others on round 4's.

Not checked
-----------

The rounds were judged on the flow's extraction and on sign-off's partial
runs above, not on whole sign-off runs, which run ``signoff-07`` gives.
