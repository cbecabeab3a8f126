Partition placement: prediction inputs and read-mux grouping
============================================================

After the timing changes to the RTL (LLR unit, store enables, error
subtract) the partition placed at -212 ps, far from the -2.4 ps of
``antenna-place-01``. The worst paths all ended in the prediction's weight
multipliers.

::

   Startpoint: ctl6[23]$_DFF_P_           (bank bit)
   Endpoint: gen_lane[1].u_predictor.product_time_i[15]$_DFF_P_
   ...
   -212.08   slack (VIOLATED)

The bank bit selected the weights and the valid flag selected the time term
in the same stage as the 10 x 12 multiply, with about 400 ps of selection and
fanout ahead of the carry-save tree. Three changes followed:

- The estimate store and the segment store zero their output registers when
  a term is absent, so the multipliers start from registers.
- The bank's weights are selected one cycle ahead into registers.
- The 13:1 SRAM read mux is built per channel (``store_read_group``, kept as
  its own hierarchy in synthesis), because global route showed read-data
  groups crossing between channels on M6.
- Placement now repairs setup, as the top's placement does.

The bench passed 24 of 24 runs after each change.

=========================  =========  =========  ========  ===============
trial                      WNS (ps)   TNS (ps)   overflow  note
=========================  =========  =========  ========  ===============
after the RTL timing work  -212.1     -11,104    145       placement
masks in the stores        -190.7     -3,135     7         placement
setup repair added         -23.4      -47        14        placement
same, global route         -102.3     -767       14        routed estimate
=========================  =========  =========  ========  ===============

The trials ran into a separate build folder at 3 threads. Global route still
leaves 14 edges over the reserve, and the routed-estimate slack is
-102 ps. Neither was checked after a clock tree.
