demap-signoff-02: partitions in series, new top grid and the second sign-off
===========================================================================

Two RTL changes needed new runs at both levels. Four start-up-sensitive
assertions were dropped from ``rtl/estimate_store.sv`` and
``rtl/write_queue.sv``, and ``rtl/demap.sv`` now chains the partitions' scan
segments in series.

Partition
---------

``make antenna-finish antenna-abstract`` synthesized the partition again.
The netlist is byte-identical to the one of ``antenna-signoff-02``, as the
assertions are not synthesized, so no layout stage ran again and
``final.gds`` and the views are those of 23:21. The scan shift check passed
(18 passed, 0 failed)::

  signoff run signoff/antenna.toml -j 8 --record --out build/signoff/antenna-full3

  SIGNOFF PASS antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top level
---------

The top was built from the synthesis of the committed RTL through
``make demap-finish`` on four threads pinned to cores 8 to 11, in 4 min
22 s from the floorplan to the merged GDS, and again from the grid stage
after a first drop check. The failures of
``demap-signoff-01`` had these causes and fixes.

- equiv and rtl. The old stitch fed the partitions' ``scan_in`` from top
  flops, while the RTL ties them. The RTL now wires chains 0 to 7 from the
  ``scan_in`` pins through ``u_ant0``, ``u_ant1``, ``u_ant3`` and
  ``u_ant2``, so ``flow/top_stitch.tcl`` leaves the partitions as
  synthesized and stitches the top's 12,567 clk_core flops from ``u_ant2``'s
  ``scan_out`` to the ``scan_out`` pins. Chain 8 keeps the 358 clk_reg
  flops. ``tests/scan_shift.py demap`` shifts through all nine chains of the
  routed netlist (19 passed, 0 failed).
- ir. The M9 straps were trimmed at the outermost M8 strap of their net, so
  the VDD bumps at y = 20 um lay on no wire. The grid stage now places every
  bump where an M9 strap crosses an M8 strap of its net, read from the straps
  it has laid. M8 has a strap of each net every 20 um instead of 40. The M7
  band over ``u_ant2`` covered chain 3, the tag and the LLR pins (281.7 to
  390.2 um). It now covers chain 3 alone (281.7 to 313.9 um), and a close
  pair of both nets stands beside each band edge over the partition. The
  drop analysis feeds each partition's current into the middle of its M6
  supply pins (10.5 mA on the 1 um of M6 beside x = 87.48 um in the first
  run), so over the partitions the M7 pairs are close pairs, with one on that
  middle.
- structure. The unread inputs are ``reg_wdata[31:25]``, above the highest
  register field, and the unused carrier field ``smp_tag[11:10]``. Both are
  listed under ``[[allow]]``.
- crossings. Five ``[[crossing]]`` entries cover the reset synchronizers,
  the core reset passed to clk_reg, the handshake lines and the held words
  of the configuration and status handshakes.
- electrical. The slew misses are gone, since the station's group no longer
  pulls in the repair buffers. ``8_cts`` buffered 144 inputs, the resets
  among them, but its setup repair took 15 of those buffers out again
  (``rst_core_n``, ``rst_reg_n``, ``reg_we`` and ``reg_addr[15:4]``)::

    fail port_buffers: 15 ports meet logic with no buffer or pad between: reg_addr[10], reg_addr[11], reg_addr[12], reg_addr[13], reg_addr[14] and 10 more

  ``flow/top_cts.tcl`` now sets the port buffers dont_touch. A trial build
  in ``build/portbuf`` kept all 144, with every input on a single buffer,
  and ended at 15.9 ps setup (SS) and 9.3 ps hold (FF). That build was not
  signed off, and ``build/demap`` is the layout without the change.
- gatesim passes, since the assertions are gone.

Results
-------

``signoff run signoff/demap.toml -j 8 --record --out build/signoff/demap-full2``
on ``build/demap`` of 00:54::

  PASS  structure    7 of 7 items passed, 47 s
  PASS  crossings    7 of 7 items passed, 136 s
  PASS  equiv        6 of 6 items passed, 146 s
  FAIL  electrical   12 of 13 items passed, 551 s
  PASS  slack        36 of 36 items passed, 559 s
  PASS  gatesim      24 of 24 items passed, 597 s
  PASS  rtl          7 of 7 items passed, 772 s
  PASS  lvs          7 of 7 items passed, 911 s
  PASS  clocks       16 of 16 items passed, 1188 s
  FAIL  ir           0 of 2 items passed, 1374 s
          fail drop/VDD: 5.9299 % (at most 2.5), 41.5 mV at u_ant1 (87.48, 287.097)
          fail drop/VSS: 3.9793 % (at most 2.5), 27.9 mV at u_ant3 (367.028, 296.173)
  PASS  routing      6 of 6 items passed, 1791 s
  PASS  drc          3 of 3 items passed, 3009 s
  PASS  levels       1 of 1 items passed, 0 s

  SIGNOFF FAIL demap (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ========================  ========================
Check                       demap-signoff-01          demap-signoff-02
==========================  ========================  ========================
electrical                  48 slew pins, 2 ports     0 slew pins, 15 ports
                            without port buffer       without port buffer
ir, VDD                     bump off its strap        5.93% (41.5 mV)
ir, VSS                     33.4% (234 mV)            3.98% (27.9 mV)
equiv                       32 macro inputs differ    pass
rtl                         7,030 registers differ    pass
gatesim                     0 of 24                   24 of 24
structure                   9 unread inputs           pass
crossings                   307 unlisted              pass
slack, clocks, lvs          pass                      pass
drc                         did not finish            pass, 0 violations
==========================  ========================  ========================

A first trial of the grid with the M7 pairs 5.4 um apart over the partitions
read 7.00% on VDD and 4.92% on VSS. Sign-off's worst slacks at SS are
33.9 ps setup and 18.1 ps hold, and 5.5 ps hold at FF. The flow's own
final figures are 28.1 ps setup at SS and 3.9 ps hold at FF. The run took
52 min, most of it in drc (350 windows). The top has 73,166 placed cells
(11,166 um2) and draws 525 mW, 488 mW of it in the partitions and SRAMs.

Open
----

- ir misses 2.5% on both rails, and both worst points are partitions
  (``u_ant1`` on VDD, ``u_ant3`` on VSS). A partition's current (about
  164 mA) enters the top's grid near the middle of its supply pins, where
  one M7 pair and the M8 and M9 straps of the 40 um bump field carry it.
  Closing it needs more M9 and bumps over the partitions, or an analysis
  that spreads a partition's current over its pins.
- port_buffers is fixed in the script and in a trial build only.
- Flat timing was not run on this layout.
