power-02: SRAM clock gates, trial rounds
=========================================

Release 1.2 clocks each SRAM through an ``ICGx1`` in ``rtl/sram_256x128.sv``,
enabled by its chip enable and by ``scan_en``. The rounds below built the
partition with ``make antenna-cts`` (and later to GDS) in the working build
and read the clock tree stage's report of the SRAMs' arrival against the
registers' mean at the slow corner. Release 1.1 had 229.4 to 238.6 ps
against 228.8 ps there.

The partition's die width came out 0.432 um narrower in the first round,
since synthesis gave 30 um2 less area. ``PARTITION_DIE_WIDTH`` now holds it
at release 1.1's 172.368 um, so the abstract, the top's floorplan and the
pin file stay as they were (the logic still fits at 62%).

Rounds
------

=====  ==========================================================  ==================  ===============
round  SRAM gates in the clock tree stage                          SRAM clock (ps)     repaired setup
=====  ==========================================================  ==================  ===============
1      taken off before the tree, hung on the net above the         421.2 to 515.5      -7.3 ps
       nearest leaf buffer of the registers, as the top's buffers
2      SRAM pins moved onto the root for the tree builder, gates    400.3 to 424.4      +8.7 ps
       put back after, ``ICGx1``
3      as 2, each gate swapped for ``ICGx8DC`` in SLVT              241.8 to 274.7      +26.5 ps
=====  ==========================================================  ==================  ===============

The registers' mean was 241 to 245 ps in each round. In round 1 the nearest
register leaf lay up to 87 um from an SRAM, since the cluster holds no flops.
In round 2 the gate's own arc took 168 ps at the slow corner::

   21.00 1149.18 ^ clkbuf_leaf_16_clk_core/Y (BUFx16f_ASAP7_75t_L)
  168.43 1317.61 ^ u_estimate_store.gen_store[2].u_sram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    2.42 1320.03 ^ u_estimate_store.gen_store[2].u_sram.u_macro/clk (fakeram_256x128)

The round 2 database was then timed with the gates swapped in one session
(no new repair): ``ICGx2`` in RVT gave 317 to 342 ps, ``ICGx4`` 281 to 306
ps, ``ICGx4`` in SLVT 254 to 282 ps and ``ICGx8DC`` in SLVT 242 to 274 ps.
Round 3 takes the last. The spread that is left comes from the six gates
that hang below a leaf buffer shared with other sinks, one stage below the
seven that take their SRAM's own leaf buffer's place.

Round 3 to GDS gave +11.9 ps setup (SS) and +9.0 ps hold (FF) at the flow's
final timing, and a sign-off run of the partition failed only ``electrical``
(port buffers: setup repair had rebuffered ``rst_n`` at the port and remapped
a gate onto it) and ``record``, since the figures were not yet recorded. Its
power was 80.76 mW against 115.25 mW, and the 13 gates draw 0.04 mW together.

Round 4 keeps the port buffers and the single port loads through repair, as
the top already did. The partition came out at +24.8 ps setup and +6.6 ps
hold at the flow's final timing, and its sign-off run failed only ``record``
(28 passed, 80.89 mW). The top, with its four gates hung at leaf level as
ICGx8DC, came out at +22.7 ps setup and +14.8 ps hold with the outline,
the partitions' places and the pin file unchanged.

The partition's placement, before the tree and with ideal clocks, now ends
at -19.0 ps of setup (release 1.1: 0.0 ps), which the project's slack check
fails. Repair at placement spent itself on the lane gate's enable (-51 ps
there) and left a path of the lane 1 predictor::

  -18.97   slack (VIOLATED)   bank6[3] to gen_lane[1].u_predictor.product_time_i[21]

The clock tree stage repairs it to +21.7 ps, and final timing is +24.8 ps,
so the figure is listed open as ``antenna_placed_wns`` rather than changing
placement in this release. CI at commit ``ac914a1`` failed only this step
(23 passed, 1 failed, 23 min in a clean clone with an empty home folder).
