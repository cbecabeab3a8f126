power-01: release 1.1's power at the TT workload, by group
============================================================

The figures below are those of run ``signoff-04`` (release 1.1: the partition
of release 1.0 and the ECO top), read from its sign-off reports by
``flow/power_breakdown.py``. The tool reads the power figures, the instance
table and the activity that the sign-off power check used, and adds the fixed
SRAM power that the locked limits give each macro (``power.macro_mw``, 4.0 mW
for a 256 x 128 SRAM "taken at full access for the power map"). The workload
is 13,031 ns, which is 13,688 cycles of ``clk_core``.

Breakdown
---------

====================================  ==========  ======  ==========  ======
group                                 partition           top
------------------------------------  ------------------  ------------------
total (sign-off ``power_mw``)         115.25 mW   100 %   526.51 mW   100 %
clock network (tree, clock gates)       3.35 mW   2.9 %     6.41 mW   1.2 %
registers                              11.49 mW  10.0 %    19.58 mW   3.7 %
combinational logic                     9.68 mW   8.4 %    11.70 mW   2.2 %
SRAMs, Liberty view                    38.73 mW  33.6 %    11.82 mW   2.2 %
SRAMs, fixed 4.0 mW each               52.00 mW  45.1 %    16.00 mW   3.0 %
four partitions (their own runs)                          460.99 mW  87.6 %
internal                               50.92 mW  44.2 %    34.95 mW   6.6 %
switching                              10.60 mW   9.2 %    13.96 mW   2.7 %
leakage                                 1.73 mW   1.5 %     0.61 mW   0.1 %
====================================  ==========  ======  ==========  ======

The internal, switching and leakage rows count the level's own cells and
SRAMs only. The top's own power is 65.5 mW, so the block's 526.5 mW is four
partitions at 115.2 mW and 65.5 mW at the top.

Every SRAM is clocked in each of the 13,688 cycles. Its chip enable is high in
far fewer:

=====================================  =======  =======  ==========
SRAM                                   clocked  enabled  Liberty mW
=====================================  =======  =======  ==========
partition, estimate store macros 0-11   13,688    1,024  2.96-3.00
partition, estimate store macro 12      13,688      384       2.96
top, LLR buffer macros 0-3              13,688        0       2.95
=====================================  =======  =======  ==========

Of each macro's 2.96 mW, 2.83 mW is internal power, almost all of it at the
clock pin (2.7 pJ a cycle, 1.35 pJ an edge), with or without chip enable. The
clocked cycles without enable cost 34.15 mW in each partition and 11.30 mW at
the top. The LLR buffer's macros are never enabled in the workload, because
``llr_ready`` stays high and every transfer leaves through the bypass.

Levers, ranked
--------------

===============================================  =========  ============
lever                                            at stake   taken
===============================================  =========  ============
gate each SRAM's clock by its chip enable         147.9 mW  yes
finer register clock gating                      < 65.6 mW  no
data gating of wide arithmetic                   < 50.4 mW  no
clock tree buffers, wire layer and Vt            < 19.8 mW  no
power recovery after routing (downsizing, Vt)     < 7.5 mW  no
fixed SRAM power of the limits                    224.0 mW  out of reach
===============================================  =========  ============

The stakes are the whole group's power over the block (four partitions and
the top). Only the first is a saving that the figures give directly.

SRAM clock gating is taken. It saves 4 x 34.15 + 11.30 = 147.9 mW less the
gates' own power, which brings the block to about 380 mW against the goal of
420 mW. Each macro gets an ``ICGx1`` in its wrapper with the chip enable on
``ENA`` and ``scan_en`` on ``SE``. The enable is decoded from registers in the
cycle before, so the gating check has most of a cycle.

The other levers are not taken in release 1.2. The first one meets the goal
with about 40 mW to spare, and each of the others changes timing that release
1.1 closed:

- Registers draw 65.6 mW, most of it the SDFHx1 clock pins (10.67 of the
  partition's 11.49 mW). The workload keeps the datapath busy at 2.00 REs a
  cycle, so the lane gate is open in most cycles and a finer gate would find
  few idle cycles. The registers' enable statistics were not measured.
- Combinational logic draws 50.4 mW, and data gating only saves it in cycles
  without a valid transfer, which the workload seldom has.
- The clock network draws 19.8 mW, and a change of its buffers, layer or Vt
  would save a part of that.
- Leakage at TT is 7.5 mW in all, so a Vt swap after routing saves a few
  milliwatts at most. Leakage at SS is about seven times higher, but the power
  figure is taken at TT.
- The fixed SRAM power (56 macros at 4.0 mW) is set by the limits and no
  design change moves it.

Goals
-----

The top's configuration carries a goal of at most 420 mW on ``power_mw``,
which is 20% below 526.5 mW. The partition's goal is 88.6 mW, since four
partitions at 88.6 mW and the top's own 65.5 mW of release 1.1 make 420 mW.
Those goals are the project's and sit beside the locked limits.

Reproduce with ``python3 flow/power_breakdown.py build/signoff/LEVEL
signoff/LEVEL.toml`` after a sign-off run of that level.
