demap-place-04: setup repaired again after legalization at the top
=================================================================

The CI build of commit 7d8fef3 placed the top with -6.7 ps of setup at the
slow corner on ideal clocks, listed as ``demap_placed_wns``. The path runs
from the core reset synchronizer in the column to the LLR station's data
registers in the south strip::

  u_core_reset.u_sync.q$_DFF_P_/QN      55.8
  rebuffer1334, load_slew7043, rebuffer5500, _094457_ (OR2x2),
  rebuffer3578, rebuffer3579, rebuffer5516, rebuffer7170    557.0
  _109819_/Y (OAI22x1, 14.8 fF, slew 243 ps)               691.8
  _109820_/Y (AO32x1)                                       858.1
  u_station.out_data[61]$_DFFE_PP_/D                        864.0
  slack                                                      -6.7

Setup repair had left this placement at +17.0 ps with no failing endpoint.
The loss came from legalization, which moved the station's data gates in the
crowded south strip, so the stage now estimates the wires of the legal
placement, repairs setup once more and legalizes again.

The placement stage with the second repair was run on the grid database of
that build (``5_grid.odb``, same netlist and grid), on four threads:

==========================  ==========  ==========
                            Before      After
==========================  ==========  ==========
repair, first pass          +17.0 ps    +17.0 ps
placed WNS (slow corner)    -6.7 ps     0.0 ps
placed TNS                  -8.7 ps     0.0 ps
hold, worst                 40.6 ps     42.6 ps
==========================  ==========  ==========

The second pass ended at +37.1 ps on its own estimate, resizing 14,195 cells
(mostly threshold swaps) and inserting 71 buffers. The row leaves the open
list. The final run confirms the figure on the current grid.
