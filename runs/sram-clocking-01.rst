sram-clocking-01: SRAM clocks against chip enables at the workload
===================================================================

Release 1.2 clocks each SRAM through a clock gate that its chip enable opens
(``rtl/sram_256x128.sv``). ``tests/sram_clocking.py`` checks on the final
netlist that the gates do this and nothing else. It reads the activity that
sign-off's power check simulated on the routed netlist, and for every SRAM it
compares the cycles in which the macro's ``clk`` pin is clocked with the
cycles in which its ``ce_in`` is high. The check passes only if the two are
equal for every SRAM. The file readers are those of
``flow/power_breakdown.py``, which it imports.

Running it
----------

You run it from the project's root after a sign-off run that includes the
power check, with the configuration first and the run's folder second::

  python3 tests/sram_clocking.py signoff/antenna.toml build/signoff/antenna
  python3 tests/sram_clocking.py signoff/demap.toml build/signoff/demap

The one-lane levels take ``signoff/antenna_1l.toml`` and
``signoff/demap_1l.toml`` with their own run folders. The SRAMs are taken from
the run itself, so no count per level or lane count is built in. The check
prints a line per SRAM and ends with ``PASS`` (exit 0) or ``FAIL`` (exit 1).

=========================  ======================================================
from the run folder        used for
=========================  ======================================================
``report.json``            run name, ``workload_ns`` of the power check
``activity/run.log``       period of ``clk_core`` that the bench applied
``activity/activity.tcl``  rate and duty of each SRAM's ``clk`` and ``ce_in``
``layout/final.v``         SRAMs of the simulated netlist
``power/instances.tsv``    SRAMs of the power instance table
=========================  ======================================================

It fails when a file is missing, when an activity line does not parse, when
an SRAM lacks ``clk`` or ``ce_in`` activity, when the netlist and the instance
table list different SRAMs, and when the run's name is not the
configuration's.

Counts from the activity
------------------------

The activity gives each pin a rate (transitions a second) and a duty (share
of the time high), both counted over the whole workload run and printed to six
significant digits. The run has no cell delays, so a gated clock makes
exactly one rise and one fall for each cycle that it passes. The check
derives:

- clock toggles = rate x ``workload_ns``, and clocked cycles = toggles / 2.
  An odd toggle count means that the run ended inside a pulse, and it fails.
- enabled cycles = duty x ``workload_ns`` / period. The chip enable changes
  only at clock edges, so its time high is a whole number of periods.

Each figure is rounded to the nearest whole number. Six significant digits
are off by at most 5 parts per million, and the run's times carry four
decimals, so a figure may lie up to 5e-6 x count + 1e-4 from its whole
number. That is 0.14 at most for the 27,376 toggles of a clock that runs
every cycle. A figure further from a whole number fails, as does any count
large enough for that bound to reach one half (about 100,000).

Release 1.2
-----------

The sign-off runs of ``signoff-05`` pass at both levels. The workload is
13,031.42 ns of ``clk_core`` at 0.952 ns.

Partition (``signoff/antenna.toml``):

=================================================  ===========  =======  =======
SRAM                                               clk toggles  clocked  enabled
=================================================  ===========  =======  =======
``u_estimate_store.gen_store[0].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[1].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[2].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[3].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[4].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[5].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[6].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[7].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[8].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[9].u_sram.u_macro``          2048     1024     1024
``u_estimate_store.gen_store[10].u_sram.u_macro``         2048     1024     1024
``u_estimate_store.gen_store[11].u_sram.u_macro``         2048     1024     1024
``u_estimate_store.gen_store[12].u_sram.u_macro``          768      384      384
=================================================  ===========  =======  =======

Top (``signoff/demap.toml``):

===================================  ===========  =======  =======
SRAM                                 clk toggles  clocked  enabled
===================================  ===========  =======  =======
``u_buffer.g_ram[0].u_buf.u_macro``            0        0        0
``u_buffer.g_ram[1].u_buf.u_macro``            0        0        0
``u_buffer.g_ram[2].u_buf.u_macro``            0        0        0
``u_buffer.g_ram[3].u_buf.u_macro``            0        0        0
===================================  ===========  =======  =======

::

  PASS: SRAM clocking, 13 SRAMs clocked in exactly their enabled cycles
  PASS: SRAM clocking, 4 SRAMs clocked in exactly their enabled cycles

Each check takes under 3 s. The rounding residues were 0.0049 toggles and
0.0002 cycles at most.

A gate stuck open
-----------------

The mutant is a power-only survivor that the top-level testbench guide lists
under *Mutants that the pins cannot show*. One SRAM's gate enable is tied
high, so that the macro is clocked in every cycle. The partition's final DEF
of ``signoff-05`` was copied, and the ``ENA`` pin of
``u_estimate_store.gen_store[1].u_sram.u_clock_gate.u_icg`` was moved from
its net onto a new net driven by an added ``TIEHIx1_ASAP7_75t_R``, as
synthesis would map a constant 1. Synthesis netlist and GDS were linked
unchanged beside it. Only the power check was then run, from a clean export
of the head, with the build variable pointing at the copy::

  taskset -c 0-1 signoff run signoff/antenna.toml \
      -D build=/var/cache/adrift-demap/h2/mutant-build --only power -j 2 \
      --out /var/cache/adrift-demap/h2/signoff/antenna-gate-open
  python3 tests/sram_clocking.py signoff/antenna.toml \
      /var/cache/adrift-demap/h2/signoff/antenna-gate-open

The power check took 302 s (5 min 4 s in all on two cores). The run's
layout netlist has ``.ENA(mutant_gate_open)`` on that gate, and in the flat
model that sign-off simulated its latch is loaded from a constant 1 (release
1.2 had a net there). The workload still passed (``BENCH PASS``), and power
rose from 80.89 mW to 83.58 mW. The check fails on exactly that SRAM::

  u_estimate_store.gen_store[1].u_sram.u_macro               27376    13688     1024  FAIL
  FAIL: u_estimate_store.gen_store[1].u_sram.u_macro is clocked in 13688 cycles and enabled in 1024
  FAIL: SRAM clocking, 1 fault

The other twelve SRAMs compare as in release 1.2. The breakdown script gives
2.62 mW of SRAM internal power in clocked cycles without enable for this run.

Bad inputs
----------

Copies of the partition's run, each with one fault, were also checked:

===========================================  ==========================================
fault                                        result
===========================================  ==========================================
``ce_in`` line of one SRAM removed           FAIL, no activity on ``ce_in``
a third field in one ``clk`` line            FAIL, the line does not parse
``activity.tcl`` removed                     FAIL, no such file
one SRAM's row removed from the instances    FAIL, in the netlist but not in the table
one duty cut to 0.0748                       FAIL, 1023.8973 cycles, 0.1027 from a whole number
configuration ``signoff/antenna_1l.toml``    FAIL, the run is of ``antenna``
===========================================  ==========================================

Not checked
-----------

No one-lane layout or sign-off run exists yet, so the check has not run at
``antenna_1l`` or ``demap_1l``. The top's workload never enables the LLR
buffer, so its comparison is 0 against 0. It shows that the four gates stay
closed, and a gate stuck open there would fail with 13,688 against 0, but
the top's enabled cycles are not exercised. The check sees only the workload
run, with ``scan_en`` low. Shift mode, in which the test enable opens every
gate, is not covered.
