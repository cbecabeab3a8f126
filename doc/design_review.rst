Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through the plan and reported only faults that
they could show. A second reading of the plan added the cases S1 to S6, and a
reading of the noise estimator's RTL added S7. The
table keeps each failing case, its severity, the fix now in the
specification, and the test or run that covers it. The bench runs are
listed in the testbench's own README.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The LLR buffer waited for a full row before writing and reading it,
       so an input gap inside a row pushed sample-to-LLR past 40 cycles and
       a row open at the end of a burst never left.
     - high
     - A transfer passes through a register FIFO straight to the output
       station while no older data is stored. Only the backlog goes through
       the SRAMs, and reads do not wait for input.
     - bench run ``gaps`` (gaps of 1 to 64 cycles at every row position, a
       stream ending mid-row) and the latency figure of ``workload``
   * - R2
     - The DMRS seed needs the slot number, which the tag does not carry, so
       after any reset every pilot reference was wrong.
     - high
     - SLOT register written after every reset and loaded at the next symbol
       0. The counter wraps at 80 and reads back.
     - bench runs ``slot_wrap`` and ``core_reset``
   * - R3
     - The plan gave every subcarrier its own DMRS element and cited the
       downlink clause.
     - high
     - Type 1 mapping, CDM group 0, element ``k/2`` on even subcarriers
       counted from CRB 0, with a first-CRB register per carrier. Odd
       subcarriers give zero LLRs.
     - model self-test of the Gold sequence, bench run ``pilot_some`` with
       different first CRBs
   * - R4
     - On overflow, tags rebuilt from position labelled every later transfer
       of the symbol wrongly.
     - high
     - Once a transfer is dropped, the rest of its symbol is dropped, and the
       header counts the kept transfers.
     - bench run ``overflow`` (several row and segment positions, every tag,
       DROPS and STATUS[4] checked)
   * - R5
     - A configuration change at a symbol start hit the previous symbol's
       transfers still in the pipeline.
     - medium
     - Two configuration banks, with a bank bit carried by every transfer.
     - bench run ``config_change``
   * - R6
     - On a carrier's first pilot symbol the undefined previous estimate made
       the noise estimate and every later LLR unknown.
     - medium
     - While the valid flag is clear the time term is zero, the error power
       is left out of the noise estimator, and the estimator starts from
       NOISE_DEFAULT.
     - four-state reset simulation through the first pilot symbol
   * - R7
     - Registers behind a clock gate enabled by their traffic never saw the
       synchronous reset.
     - medium
     - The gate's enable includes the reset, and the minimum reset length
       counts the gate's latency.
     - bench run ``reset_sweep`` (reads of every register after a register
       reset alone) and the four-state reset simulation
   * - R8
     - At one lane a row held only four REs.
     - medium
     - A row holds 8 REs at either lane count: four transfers at two lanes,
       eight at one lane (``make LANES=1``).
     - buffer capacity checked in ``overflow`` at both lane counts (cuts at
       1,024 and at 2,048 transfers stored)
   * - R9
     - Thirteen SRAMs with 267 pins on one edge could not line two edges of
       the planned partition, and scattered SRAMs ran hold repair out of
       buffers.
     - medium
     - One cluster of upright columns of two, back to back, sharing pin
       channels, with the outline derived from synthesis.
     - placement and global route of the partition, hold at the fast corner
   * - R10
     - The top grid fed at one point per bump dropped over 3%.
     - medium
     - 0.5% to the partition and 2.5% to the top, bumps at most 40 um apart
       per rail.
     - sign-off ir at both levels
   * - R11
     - The locked planned sizes are twice the estimates, so an oversized
       netlist would pass the size check.
     - medium, not adopted
     - Kept, because synthesis settings alone move the count by half. The
       cell count at the first synthesis is recorded for each level.
     - cell counts in the runs table
   * - S1
     - With two lanes, odd subcarriers of a pilot symbol kept a prediction
       whose only frequency term was also odd, so every odd estimate started
       at zero and a wrong phase persisted.
     - high
     - On a pilot symbol lane 1 takes lane 0's new estimate and variance,
       into the SRAM word and the last-update store.
     - bench run ``workload`` (data symbol after the first pilot, checked
       against the model)
   * - S2
     - The DMRS is 3 dB above the data (TS 38.214, 6.2.2) but was taken at
       unit amplitude, so data was sliced at the wrong scale.
     - high
     - The pilot decision is ``+-1 +-j`` (``sqrt(2)`` times the QPSK
       reference) and the pilot estimate divides by ``|x|^2 = 2``. The
       stimulus sends boosted DMRS.
     - bench run ``workload`` with 64-QAM and 256-QAM carriers
   * - S3
     - The first visit of a segment used the weighted time term alone, so a
       steady channel was predicted at ``w_t h``.
     - high
     - With one term present its weight is one.
     - bench run ``workload`` with the default weights 0.6 and 0.4
   * - S4
     - After a core reset a pilot correlated with the wrong DMRS seed set
       the valid flag.
     - high
     - A slot loaded flag, cleared by a core reset and set when a SLOT value
       written after it loads, gates the setting of valid flags.
     - bench run ``core_reset``
   * - S5
     - Partial rows written at every input pause cut the buffer to half or a
       quarter of its capacity.
     - medium
     - Only full rows are written. An incomplete row stays in the packing
       register and is read from there.
     - bench run ``overflow`` (one stall fed two transfers then one idle
       cycle in turn), where every cut must find at least 1,020 transfers
       stored behind the LLR port
   * - S6
     - A configuration write right after a bank switch overwrote the bank
       that the old symbol's last transfers still used.
     - medium
     - The core captures no configuration until 64 cycles after a switch.
     - bench run ``config_change`` (a MOD write 8 cycles and an LLR write 4
       cycles before a switching symbol start, captured after the switch and
       applied one symbol later)
   * - S7
     - A symbol start that counts a sequence error 1 to 23 cycles after a
       carrier's last transfer loaded the default noise, and that transfer's
       commit, 24 cycles behind, then overwrote it.
     - medium
     - A commit lands only while its carrier is armed by its last transfer,
       and the next first transfer disarms it (four flops).
     - bench run ``noise_commit`` (gaps of 1, 23 and 24 cycles), which the
       RTL before the fix fails at the first NOISE_LOG read; it runs in the
       project's bench only, since sign-off's bench takes twelve runs

One-lane derivative
-------------------

The derivative's plan (the one-lane build as a product of its own, with seven
SRAMs per partition and its own outline) was read by a reviewer who had no
part in it, against the requirements, the derivative's limits and the
one-lane parts of the specification and the physical design guide. The
cases D1 to D4 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - Seven SRAMs in columns of two gave partitions of about 100 x 177 um
       and a die of 0.69:1 with the long side west, against 1.2:1 with the
       long side south, and no limit held the ratio.
     - high
     - Each partition holds its seven SRAMs in one row north of its logic
       (151.2 x 116.6 um at 61.3%), around a column of 69.7 um, and the
       south strip takes the height that the ratio needs (374.5 x 312.1 um,
       1.200:1).
     - the floorplan check on the placed derivative (ratio, pin sides,
       utilization, SRAM row, south strip), in CI and in ``make signoff``,
       and sign-off's die area goal of 120,000 um2
   * - D2
     - With 100 um partitions the tag and LLR pins after chain 3 ran past
       the die's east edge.
     - high
     - The pin plan follows the partitions' sample pins, and the derivative
       has its own pin file with the two-lane port list and order. The last
       LLR pin stands 110.6 um east of the east partitions' west edge, 41.8 um
       inside the die.
     - the pin stage against ``flow/top_pins_1l.txt`` and the pin file
       check on the routed top (``doc/pins_1l.txt``)
   * - D3
     - A column sized at 60% had overflowed global routing in the two-lane
       top's south strip.
     - high
     - The column is sized at 55% (69.7 um), and the taller south strip gives
       the LLR station and the chain crossings room.
     - global route of the derivative's top, in its floorplan record: no
       edge over capacity on the first placement, two edges at 105% with
       free tracks on the signed-off one, and 0 detailed route violations
   * - D4
     - The tag's carrier field is not read, so a one-lane part fed four
       carriers takes carriers 2 and 3 as 0 and 1 with no sequence error.
     - medium, documented
     - Kept as specified at both lane counts. The integration guide states
       that the FFT block must be set to two carriers.
     - the integration guide's section on the derivative

Spare cells and decap
---------------------

Release 1.4 puts spare cells and decap into the base layers of every level.
Two cases of the release 1.3 layouts were read against that plan before
the spares were placed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The two-lane partition's setup fell from +23.0 ps to +16.4 ps when it
       was placed again, and the spares and decap go into the same logic
       region.
     - medium
     - The worst paths of both releases are named (sample inputs through
       hold buffers, and lane datapath paths whose carry cells stayed LVT).
       Setup repair keeps a 10 ps margin, and the decap goes in after the
       last legalization, so it moves no logic.
     - runs ``spares-01`` and ``signoff-07``: the partition's setup is
       +36.0 ps, and 176 endpoints lie under 60 ps (196 at release 1.3)
   * - E2
     - The derivative's 67 um south strip is mostly empty, so a plan that
       fills regions evenly would put spares where no logic is.
     - low
     - A grid point takes a cluster only where a register lies within
       48 um of it after global placement. Decap takes 90% of every region's
       free sites, the south strip's included.
     - the floorplan check at ``demap_1l`` (cluster count against the grid
       rule, decap share), in CI and in ``make signoff``; in run
       ``signoff-07`` the strip holds 4,386 registers and 15 clusters, and
       3 of its 18 grid points got none

Counter clear in metal
----------------------

Release 1.5 clears SEQ_ERRORS and DROPS with their flags as a metal-only
change on release 1.4's routed tops. Two cases of release 1.4 were read
against it before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - Six of the project's own steps failed in run ``signoff-07`` on two
       script faults and passed only when run again on the run's folders.
     - medium
     - Both faults were fixed after that run. Release 1.5's own steps run
       in ``tests/release15.sh``, which ``make signoff`` calls for each
       lane count and which also runs alone on a built release 1.4.
     - run ``signoff-08`` (one whole ``make signoff RECORD=1 RELEASE=1``
       from an empty build at commit ``8d5c39a``: every own step of
       releases 1.4 and 1.5 passed at both lane counts in that run)
   * - F2
     - The two-lane top's worst paths run from ``llr_ready`` into the LLR
       station through the decap, and two decap placements moved its flow
       slack by 14 ps, so new wires near the station could take the top
       below zero.
     - medium
     - The change script times the ``llr_ready`` paths before and after the
       change and lists their nets, and the change uses a cluster beside
       the counters, about 310 um from the station region.
     - run ``release15-01``: SS setup +15.6 to +15.7 ps, FF hold +32.0 ps
       before and after, none of the 100 nets of those paths changed

1.2 GHz speed grade
-------------------

The grade's plan (the two-lane block at clk_core 0.833 ns in the same outline
and pins) was read against the requirements, the grade's limits and the
specification before any stage was chosen. The cases G1 to G4 came from that
reading.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The noise estimator commits a pilot symbol's error power one cycle
       before the same carrier's next symbol disarms it. Two new stages
       ahead of the error power would move the commit two edges later, so
       it would be dropped and the next data symbol would take a stale noise
       figure.
     - high
     - Every cycle added between the tracker output and the commit must be
       added to the estimator's load, default and arm taps. The grade adds
       none there: the trial closed the error power's classes on faster
       cells, and its two new stages are in the update, after the error
       power leaves for the top (specification, section 1.2 GHz speed grade).
     - bench case ``workload`` (a pilot symbol followed directly by a data
       symbol of the same carriers at full rate, NOISE_LOG read and every LLR
       checked) and ``noise_commit`` on the grade's RTL in both simulators;
       ``workload`` on both final netlists in sign-off's gate-level runs and
       ``tests/gate_bench.py`` (run ``signoff-09``)
   * - G2
     - The core reset reached the LLR station's registers in the south strip
       at 864 ps on ideal clocks at the plan's first placement. A pipelined
       reset would let ``llr_valid`` rise one cycle after the bench's reset
       grace.
     - high
     - The station's control registers take the reset from a second
       synchronizer of ``rst_core_n`` in the station's region, and the data
       reaches the port only through the registered selects, which the reset
       clears.
     - bench run ``test=reset_core`` (a core reset at every delay of a
       burst) on the grade's RTL in both simulators and on both final
       netlists in sign-off's gate-level runs, the four-state reset runs and
       flat timing (run ``signoff-09``)
   * - G3
     - The stage budget counted 65 ps for clock-to-output and setup, where
       the kit's RVT scan flop takes 91 to 103 ps and about 30 ps at the
       slow corner.
     - medium
     - About 630 ps a stage for logic and wire, and 328 ps at the LLR outputs
       and ``llr_ready`` (physical design guide, section 1.2 GHz grade).
     - run ``grade-trial-01``: release 1.4's RTL placed and routed at
       0.833 ns, with the failing path classes and what each needed
   * - G4
     - The 1.05 GHz power goals (88.6 mW a partition, 420 mW the block)
       would carry into the grade and fail a correct design.
     - medium
     - The grade's configurations carry goals of 100 mW a partition and
       465 mW the block, derived in the physical design guide.
     - ``signoff/antenna_1g2.toml`` and ``demap_1g2.toml`` goals, met in run
       ``signoff-09`` (94.7 mW and 443.9 mW)
