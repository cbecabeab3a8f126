equivalence-gating-01: SRAM clock gates against release 1.1
============================================================

Release 1.2 clocks each SRAM through a clock gate of its own in the wrapper
``rtl/sram_256x128.sv``, opened by the chip enable and by ``scan_en``. The
equivalence checker compares an SRAM at its pins, so every macro clock pin sees
a gated clock on one side and the free clock on the other, and the comparison
of release 1.2 against release 1.1 in ``signoff-05`` stopped at those pins (13
at the partition, 4 at the top). The question is split here into two parts
that can each be decided. The RTL with every gate taken out is proved against
release 1.1's RTL. The gate itself, and the timing of the reads behind it,
are checked by assertions in the RTL that every bench run checks.

Gates taken out
---------------

``tests/equivalence_gating.sh`` copies the working tree's RTL, puts
``tests/equivalence/sram_plain_clock.sv`` in place of every SRAM wrapper (the
macro takes the plain clock, and ``test_enable`` is left unread), and proves
the copy against release 1.1's RTL in both directions. Each side is read once
as the reference of the equivalence script and once as generic gates after
bit blasting, before any cell mapping. ``scan_en`` is not held, and the SRAMs
are compared at their pins.

Release 1.1's RTL is ``rtl/`` of ``e69b9b8`` with the RTL part of that
revision's ``eco/release-1.1.patch`` applied (saturating SEQ_ERRORS and DROPS).
``rtl/`` of ``e69b9b8`` alone is still release 1.0, whose counters wrap. The
patched files equal ``rtl/`` of ``07f18ba``, where the change was folded in.

At one lane there is no release 1.1 with the same SRAMs. Release 1.1 built
with ``DEMAP_LANES=1`` has 13 SRAMs in its store, and the one-lane derivative
has 7 since ``03aa73b``, so the two cannot be compared at the pins. The
one-lane reference is therefore release 1.1's RTL with the RTL change of
``03aa73b`` applied, which touches only the store's size and read grouping.
Both sides are read with ``DEMAP_LANES=1``. This proves that the gating
change, with its ``test_enable`` ports, and the held-part write of ``6dbcd75``
change nothing at one lane. What the gates themselves do at one lane is left
to the assertions below, which the one-lane bench runs.

You run all four proofs with::

  make equivalence-gating
  make equivalence-gating LANES=1

On one core (``taskset -c 14``, ``EQUIVALENCE_CPUS=14 EQUIVALENCE_THREADS=1``)::

  PASS  gating_antenna_lanes2 (26 s, exit 0)
  PASS  gating_demap_lanes2 (42 s, exit 0)
  PASS  gating_antenna_lanes1 (25 s, exit 0)
  PASS  gating_demap_lanes1 (37 s, exit 0)

=======  =====  ===================================  ===============  ==========
level    LANES  reference                            SRAMs at pins    verdict
=======  =====  ===================================  ===============  ==========
antenna  2      release 1.1                          13               equivalent
demap    2      release 1.1, partition black box     4 (4 boxes)      equivalent
antenna  1      release 1.1 with the one-lane store  7                equivalent
demap    1      release 1.1 with the one-lane store  4 (4 boxes)      equivalent
=======  =====  ===================================  ===============  ==========

Every verdict holds in both directions. At the top both sides give the same
reference text, since the top's changes are only ports.

Three bad inputs were run through the same script:

==================================================  ==========================================
input                                               result
==================================================  ==========================================
release 1.2's RTL with its gates left in (antenna)  not equivalent at each SRAM clock pin
store row select swapped in the copy (antenna)      not equivalent, 104 points at SRAM 0's
                                                    address pins, both directions
release 1.0's RTL as the reference (demap)          no answer after 266 s, counted as failed
==================================================  ==========================================

The swapped row select was also run by ``make equivalence-gating`` in a clone
of the tree, which failed at the partition. The wrapping counters of release
1.0 differ only after 65,536 events, so that run ends without an answer, and
the script fails it like a difference.

Gate and read timing
--------------------

The wrapper now holds the assertion ``macro_clocked``. At each falling edge of
``clk`` it takes ``ce || test_enable``, which holds the enable of the next
rising edge, and requires the gated clock to be high in the high phase that
follows. A concurrent assertion is passed over by synthesis. Both levels were
synthesized again with it, and each ``synth.v`` is byte for byte that of
``signoff-05`` at two lanes and that of the wrapper without the assertion at
one lane.

===============================================  ==================================
run                                              result
===============================================  ==================================
``tests/run_bench.sh both``                      26 passed, 0 failed
``LANES=1 tests/run_bench.sh both``              24 passed, 0 failed
sign-off design and bench, ``antenna``           design 14 of 14, bench 15 of 15
sign-off design and bench, ``antenna_1l``        design 14 of 14, bench 15 of 15
gate enable tied low, in a copy                  both runs tried fail in both simulators
gate enable tied high, in a copy                 both runs pass, as release 1.1's clocking
===============================================  ==================================

The runs tried in each copy are ``+case=workload`` and ``+case=gaps``. With the
enable tied low, Verilator stops at the first enabled edge::

  FAIL  verilator case=workload (0.1s, exit 1): [302000] %Error: sram_256x128.sv:39: Assertion failed
  in demap_tb.dut.u_ant0.u_estimate_store.gen_store[0].u_sram.macro_clocked: 'assert' failed.

The read data of a gated SRAM holds after an edge without enable, where
release 1.1's macro leaves it undefined. Both users take read data one edge
after a read. The LLR buffer takes a row when ``rd_inflight`` is high, which
is ``rd_issue`` of the edge before, and ``rd_issue`` enables every buffer
SRAM. The store takes a word into ``previous`` and ``upper_half`` for a
transfer at part 0 (``lookup_valid``), whose read enabled the selected SRAM
at the edge before. Two assertions of this were run in a copy of the sources::

  // llr_buffer.sv
  read_after_enable: assert property (@(posedge clk) rd_inflight |-> $past(ram_ce));
  // estimate_store.sv
  read_after_enable: assert property (@(posedge clk) lookup_valid && lookup_part == '0 |-> (read_select & ~$past(enable)) == '0);

Both held in every run of both simulators at both lane counts (26 and 24
passed). They were then added to ``rtl/``, where they held in the bench too,
but the first sign-off run of ``antenna_1l`` failed its gate-level check on
them. That check runs the RTL parts of the bench (there, the top's LLR
buffer) from random register values, and the look back fired at the first
edge, before the reset had come through::

  %Error: llr_buffer.sv:382: Assertion failed in demap_tb.dut.u_buffer.read_after_enable

A ``disable iff`` on the synchronized reset does not help, because that
reset is itself a random register value until the synchronizer has clocked
in the pin. A form without a look back (``not (!ram_ce ##1 rd_inflight)``)
is not read by Verilator and fails at the end of every four-state run. The two
assertions therefore stay out of ``rtl/``, in the patch
``tests/read_timing/read_after_enable.patch``, with ``disable iff`` on the
reset, and ``tests/read_timing.sh`` (``make read-timing``, at either lane
count) applies it to a copy of ``rtl/`` and ``tb/`` and runs every bench run
in both simulators. ``make signoff`` and CI run it at both lane counts. A
patch that also ties the store's read enables low fails it at 302 ns in every
partition::

  Time: 302260  Scope: demap_tb.dut.u_ant0.u_estimate_store.read_after_enable

In the first copy, a row taken one cycle late in the LLR buffer failed
``+case=overflow`` in both simulators near 2,213 ns. ``+case=workload`` still
passed in Verilator, since a buffer that never fills uses no SRAM. Store
reads with their enable tied off failed ``+case=workload`` and
``+case=overflow`` at 302 ns in both simulators.

The store also loads ``previous`` from the read word when ``ctl5.chvalid`` is
set at part 0 without a valid transfer. A probe in the same copy counted 7,248
such loads over the two-lane Verilator runs and 3,572 at one lane, all from
an SRAM without enable at the edge before, and none with ``lookup_valid``
high. In release 1.1 these loads are unknown. The copy with plain-clock
wrappers passes the four-state bench at both lane counts (13 and 12 runs),
whose checks include no unknown value at the LLR and register ports, so in
these runs none of them reaches a port.

Not decided
-----------

- A proof that read data after an edge without enable never matters
  (``tests/equivalence_gating.sh LEVEL --read-unknown``, the wrapper
  ``tests/equivalence/sram_idle_unknown.sv`` against the plain one) ends with
  no answer at both levels (partition 178 s, top 194 s, budget 300 s). A run
  by hand at the top, with its resets named, ``scan_en`` held low and a 600 s
  budget, also ended at the budget. The checker finds no relation between the
  registers of the two sides. The unknown word does reach registers
  (``previous`` above), and only the valid bits keep it from use, which no
  relation between single registers expresses.
- No bench run raises ``scan_en``, so the shift half of ``macro_clocked`` is
  never exercised in simulation. The scan shift checks run on netlists.
- Both parts take the SRAM model as given, in which an edge without chip
  enable writes nothing and only makes the read data undefined
  (``tb/models/fakeram_256x128.sv``).
