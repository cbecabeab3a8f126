probe-noise-commit-01: noise commit overtaken by a symbol start
===============================================================

At two lanes the noise estimator writes a carrier's committed ``L_N`` into
``noise_log`` 24 cycles later than a default load made by a transfer in the
same tracker cycle. The commit comes from the carrier's last transfer (visit
197, segment ``8c + 7``), which takes ``ERROR_TAP`` (22 cycles) to reach the
estimator and two more registers inside it. The default load of the next
symbol's first transfer is written in the cycle after that transfer leaves
the tracker. *Noise estimator* in the specification asks that every transfer
of a symbol use the value left by earlier symbols, followed by the load at
the carrier's own first transfer, and it takes the two transfers to be at
least 25 apart. A symbol start that counts a sequence error breaks that
distance. For carrier 0 it can come in the cycle after the last transfer.
The new symbol then loads NOISE_DEFAULT first, and the cut symbol's commit
overwrites it. The model applies the commit and then the load, so NOISE_LOG
keeps the default there. A later data symbol with the flag set again uses the
wrong ``L_N`` for its LLRs.

Case
----

``noise_commit`` in the model's cases (two lanes only) sets NOISE_DEFAULT to
0xB0 and sends a full pilot symbol to set the valid flags. For each gap of 1,
23 and 24 cycles it sends a pilot symbol cut that many cycles after carrier
0's last transfer, then a whole pilot symbol whose start counts the sequence
error, and reads NOISE_LOG 400 cycles into it. The gap is filled with the cut
symbol's own transfers up to segment 23 and then with idle cycles, so a gap of
9 or 17 and more also cuts carrier 1 or 2 the same distance ahead of its next
first transfer. An 800-transfer data symbol and reads of NOISE_LOG,
SEQ_ERRORS and STATUS close the case.

You run it with ``tests/run_bench.sh both +case=noise_commit``. It is not in
the bench list of ``design.json`` while it fails against the RTL. A sweep of
gaps 1 to 30, one case per gap, was generated from the same case function
into ``build/tb-probe-noise/cases/``. Five further copies at gaps 1, 9, 17,
23 and 24 leave NOISE_LOG unchecked, so that the first LLR difference shows.

Results
-------

The RTL at the freeze fails the first read, at stim line 13,048 (the symbol
start that counts the error is at line 12,648, one cycle after carrier 0's
last transfer at 12,647). Both simulators stop at the same place::

  FAIL  verilator case=noise_commit (0.5s, exit 0): BENCH FAIL register operation 6 in cycle 13067: register 000d read b0b0b086, expected b0b0b0b0 under mask ffffffff
  FAIL  4state case=noise_commit (0.3s, exit 0): BENCH FAIL register operation 6 in cycle 13067: register 000d read b0b0b086, expected b0b0b0b0 under mask ffffffff

Byte 0 holds 0x86, the commit of the cut symbol, in place of the default
0xB0. The sweep gives the same result in both simulators:

==========  ===================  ===========================
gap         NOISE_LOG read       result
==========  ===================  ===========================
1 to 8      b0b0b086             fail, carrier 0
9 to 16     b0b08486             fail, carriers 0 and 1
17 to 23    b0868486             fail, carriers 0 to 2
24 to 30    b0b0b0b0             pass
==========  ===================  ===========================

At a gap of 24 the load and the commit are written in the same cycle, and
the load has priority. With NOISE_LOG unchecked, the first difference is the
first transfer of the data symbol (tag 50c0, carrier 0), for example at a
gap of 1::

  transfer 18984 (expected line 18984, symbol 3, stim cycle 18984) in cycle 19012: expected tag 50c0 data 00000100fffffc040000ff0102010102, got tag 50c0 data 0000240fe7d2817f0000e81d5621255a

Fix
---

The one-lane branch of ``noise_estimator`` already keeps a per-carrier
``ready`` bit, set by ``arm`` at the carrier's last transfer and cleared by
``load_first`` at its next first transfer. At two lanes ``arm`` marks the
same transfer as the commit, in the tracker cycle. The fix moves ``ready``
out of the one-lane branch and lets the two-lane commit write only while it
is set. A first transfer that arrives 1 to 23 cycles after the last one
clears the bit before the commit lands, so the commit is dropped and the
default stays. In the normal order the first transfer comes at least 25
cycles later and the commit is taken as before. The cost is four flops.

.. code-block:: diff

   @@ -84,6 +84,21 @@
                   : 8'(total_log - 9'd21);
      end

   +  // Arm at the last transfer, disarm at the next first transfer
   +  logic [CARRIERS-1:0] ready;
   +
   +  always_ff @(posedge clk) begin
   +    for (int c = 0; c < CARRIERS; c++) begin
   +      if (!rst_n) begin
   +        ready[c] <= 1'b0;
   +      end else if (load_first && load_carrier == 2'(c)) begin
   +        ready[c] <= 1'b0;
   +      end else if (arm && load_carrier == 2'(c)) begin
   +        ready[c] <= 1'b1;
   +      end
   +    end
   +  end
   +
      if (LANES == 1) begin : gen_one_lane
        // At one lane a carrier's last transfer (visit 197, which adds nothing) is only 17
        // transfers ahead of its next first transfer, too close for a commit to land in time,
   @@ -91,7 +106,6 @@
        // symbol's own visit 197. The commit is therefore held, armed by the last transfer
        // (arm, with load_carrier), which comes at least 32 cycles after the last add, and
        // taken at the carrier's next first transfer, beside the default load.
   -    logic [CARRIERS-1:0]        ready;
        logic [CARRIERS-1:0][7:0]   held_log;

        always_ff @(posedge clk) begin
   @@ -99,13 +113,6 @@
            if (commit && commit_carrier == 2'(c)) begin
              held_log[c] <= commit_log;
            end
   -        if (!rst_n) begin
   -          ready[c] <= 1'b0;
   -        end else if (load_first && load_carrier == 2'(c)) begin
   -          ready[c] <= 1'b0;
   -        end else if (arm && load_carrier == 2'(c)) begin
   -          ready[c] <= 1'b1;
   -        end
          end
        end

   @@ -122,14 +129,16 @@
        end
      end else begin : gen_two_lanes
        // Commit, or load the default
   -    // A load and a commit never meet on one carrier, but the load wins if they do.
   +    // A symbol start that counts a sequence error can come 1 to 23 cycles after the carrier's
   +    // last transfer, before its commit lands. The commit is then dropped, because the new
   +    // symbol's first transfer has already loaded the default and disarmed the carrier.
        always_ff @(posedge clk) begin
          for (int c = 0; c < CARRIERS; c++) begin
            if (!rst_n) begin
              noise_log[c] <= RESET_LOG;
            end else if (load_default && load_carrier == 2'(c)) begin
              noise_log[c] <= noise_default;
   -        end else if (commit && commit_carrier == 2'(c)) begin
   +        end else if (commit && commit_carrier == 2'(c) && ready[c]) begin
              noise_log[c] <= commit_log;
            end
          end

*Noise estimator* in the specification now says that a commit still in
flight at the carrier's next first transfer is dropped.

The fix was applied to a copy of the RTL in ``build/tb-probe-fix/tree`` and
run there with the same bench, builds in ``build/tb-probe-fix`` and
``build/tb-probe-fix-lanes1``.

=====================================  ==================  ==================
runs (Verilator and four-state each)   RTL at the freeze   fixed copy
=====================================  ==================  ==================
``+case=noise_commit``                 0 of 2              2 of 2
gap sweep 1 to 30                      14 of 60            60 of 60
LLR copies at gaps 1, 9, 17, 23, 24    2 of 10             10 of 10
12 bench runs, two lanes               24 of 24            24 of 24
12 bench runs, one lane                24 of 24            24 of 24
=====================================  ==================  ==================

The equivalence checker proved the fixed ``noise_estimator``, synthesized at
one lane, equal to the frozen RTL at one lane (``EQUIVALENT (exit 0)``), so
the one-lane build is unchanged. At two lanes the same check ends
``NOT-EQUIVALENT (exit 1)`` on ``noise_log[0]``, with the ``ready`` flops as
suspects, as expected. The jobs are in ``build/checks/probe-noise-eq``.

The fix is now in ``rtl/noise_estimator.sv``, and the working tree passed
``noise_commit`` and the 12 other runs in both simulators (26 passed, 0
failed). The sign-off bench takes twelve runs at most, so ``noise_commit``
runs in the project's own bench (``tests/run_bench.sh``, in CI) and not in
sign-off's bench, gate and mutant checks. The layouts of the final run are built
from this RTL.

Not checked
-----------

The top was not synthesized, placed or run at gate level with the fix
before the final run.
The case is not generated for the one-lane build, whose held commit is taken
only at a first transfer with ``chvalid`` set and cannot meet this order.
The four-state runs used the simulator script's four threads on two cores.
