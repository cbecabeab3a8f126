signoff-03: both levels signed off from a clean build, release 1.0
====================================================================

``make signoff RECORD=1`` ran in a fresh clone of commit ``956eeb0`` with an
empty build folder, on four pinned flow threads and eight sign-off jobs. It
built both levels from synthesis to GDS, ran the sign-off command at each
level and then the project's own checks on the same layouts, and ended with
``15 passed, 0 failed`` at 07:17, 86 minutes after it started. The sign-off
figures went to ``runs/signoff.csv``. The release runs then judged the same
layouts from the project's own checkout with ``--release`` (see Release).

Verdicts
--------

::

  SIGNOFF PASS antenna: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS demap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no locked limits beside it, so lock is not applicable there;
the release runs compare them. The own checks of the run:

==========================================  ==========================================
Step                                        Result
==========================================  ==========================================
scan shift, partition and top               18 and 19 passed, every chain of 4,992 or
                                            fewer flops shifts end to end
equivalence, partition (synth and final)    EQUIVALENT, 10 s and 152 s
equivalence, top (final, with hints)        EQUIVALENT, 23 s
four-state reset: RTL, partition netlist,   passed (6 checks on both final netlists)
both final netlists
gate-level workload and back-pressure       2.0000 REs per cycle, 28 and 21 cycles,
runs on both final netlists                 both runs pass (zero delay)
flat timing, both levels, SS and FF         40 passed
pin file                                    8 checks passed, no pin moved
slack, router violations and bumps          14 passed
==========================================  ==========================================

Figures
-------

==============================  ==============  ==============
Figure                          antenna         demap
==============================  ==============  ==============
cells at synthesis              31,568          62,181
cell area (um2)                 5,455.9         11,310.8
die (um2)                       30,530          170,480
setup slack, SS (ps)            +24.6           +18.4
hold slack, FF (ps)             +9.7            +12.9
power, TT workload (mW)         115.2           526.5
static drop VDD, VSS            0.28%, 0.31%    1.23%, 1.35%
clock skew, slew (ps)           40.2, 43.1      56.7, 51.6
mutants, all and control        26/30, 16/20    29/30, 20/20
line and branch coverage        96.9%, 95.7%    98.7%, 97.5%
router violations, DRC          0, 0            0, 0
==============================  ==============  ==============

The worst paths of the top::

  setup/func/SS   +18.4 ps  llr_ready to u_station.out_data[59]$_DFFE_PP_/D
  hold/func/FF    +12.9 ps  (all modes and corners non-negative, SS +28.5, TT +26.4)
  drop/VDD        1.2251 %  8.58 mV at clkbuf_leaf_165_clk_core (276.048, 232.47)
  drop/VSS        1.3524 %  9.47 mV at clkbuf_leaf_165_clk_core (276.048, 232.74)

and of the partition::

  setup/func/SS   +24.6 ps  gen_lane[0].u_predictor.h_pred_i[2] to gen_lane[0].u_matched_filter.product_iq[25]
  hold/func/FF    +9.7 ps   u_estimate_store.previous[42] to u_segment_store.entries[19] (SI)

Flat timing of both netlists with their parasitics gives 16.8 ps of setup
at SS (``u_llr.term_2[45]`` to ``u_llr.low_3[123]``) and 6.8 ps of hold at
FF (``mf_q[219]`` to ``u_combiner.pair_power[19]``). The tightest bus between
the levels is ``smp``, with 12.4 ps of hold at FF, up from 3.0 ps in
``flat-timing-01``. The bus plan and the physical design guide carry the
tables of this run.

Earlier attempts
----------------

Two earlier clean runs of the same kind were stopped. The first (commit
``4cd32a3``) missed setup by 8.4 ps at the slow corner in the flow's own
final report, on ``llr_ready``'s paths into the LLR station, where hold
repair at the new 20 ps margin had added five hold buffers. Hold repair now
keeps a 20 ps setup guard (commit ``2f5b850``). The second (``2f5b850``)
failed sign-off's port buffer item on ``reg_wdata[16]``, whose buffer from
synthesis a later remap took into logic, and was stopped after its drop
check had passed at 1.23% and 1.45%. The tree stage now keeps every buffer
it finds alone on an input (commit ``956eeb0``). The partition's layout is
byte-identical in all three runs.

Release
-------

The release runs judge the layouts of this run from the project's own
checkout, with ``-D build=`` pointing at the run's build folder, so that the
locked limits are compared too. A first pair at commit ``8f505d7`` gave::

  SIGNOFF PASS antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL demap (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    fail antenna: no run of its own has judged this GDS
    fail power_mw: 65.512, recorded as 526.51 (within 10.5)

The top's release run looked for the partition's own run in the checkout's
``build/signoff/antenna``, which held none, because that run lies in the
build folder of the clean run. It therefore failed levels and, without the
partition's power of its own run, counted 65.5 mW in place of 526.5 mW and
failed record. Commit ``3cb8ea3`` gives the partition's ``[[macro]]`` entry in
``signoff/demap.toml`` the report of its own run under the build variable
(``$build/signoff/antenna/report.json``), which is the same path as before for
the default build folder. The pair was then run again at ``3cb8ea3`` on the
same layouts (run ``release-1.0``, 2026-12-24, top with ``-j 8``, 53 min;
partition with ``-j 4`` beside it)::

  signoff run signoff/antenna.toml --release -D build=FOLDER -j 4 --out OUT/antenna
  SIGNOFF PASS antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  signoff run signoff/demap.toml --release -D build=FOLDER -j 8 --out OUT/demap
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS demap: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs read the partition's own run of ``signoff-03`` (``power``:
each antenna counts with the 115.2 mW of its own run) and give the figures
recorded in ``runs/signoff.csv``: 526.51 mW, +18.4 ps setup and +12.9 ps hold
at the top, 115.25 mW, +24.6 ps and +9.7 ps in the partition. This is
release 1.0.

After ``config_change`` grew a tail (run ``mutants-02``), both release runs
were repeated at commit ``3129713`` on the same layouts (run
``release-1.0b``, partition ``-j 3``, top ``-j 6``, 68 minutes, beside a CI
run of that commit). Bench, coverage, gate-level simulation and mutants
then ran the longer case, and both gave the same figures::

  SIGNOFF PASS antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  mutants      2 of 2 items passed, 1911 s
  SIGNOFF PASS demap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  gatesim      24 of 24 items passed, 828 s

Not checked
-----------

The one-lane build was not laid out. The gate-level runs carry no delays.
The SRAM's timing and power rest on its typical-only view. CI ran this
commit's checks in a clean clone with an empty home folder, 21 passed and 0
failed, in 31 min 54 s while the top's sign-off ran beside it.
