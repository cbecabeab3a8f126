mutants-02: a better test for the partition's gain multiplexer survivor
=======================================================================

Run ``signoff-03`` left one partition mutant that can change the pins and was
not caught: ``rtl/gain_unit.sv:56``, bit 1 of ``noise_delayed`` stuck at 0
in ``base <= below ? pred_delayed : noise_delayed`` of lane 1 (mutant 29 of
the partition's draw). The fault lowers lane 1's new log variance by 2 on a
data transfer whose predicted log variance is at or above the noise log,
when bit 1 of the noise log is set.

Cause
-----

The reference model was run with the fault put in by hand, for chain 0 and
lane 1 as the check mutates ``u_ant0``, on every case. Only ``pilot_some``
met the condition (its noise default 0x06), and no LLR changed there: with
Q_LOG at 0x78 the next prediction, ``logadd(L, Q_LOG)``, equals Q_LOG
whatever ``L`` is. The other cases load noise defaults with bit 1 clear
(0x98, 0x90) or commit estimates below the prediction. A change of the
case's opening NOISE value to 0x9A92 caught the mutant, but lost
``pred_delayed[0]`` stuck at 1 (mutant 1), which that case had caught with
the old value; that version was dropped.

Change
------

``config_change`` keeps its stimulus byte for byte and gains a tail: NOISE
0x9A92 (default 0x9A, Q_LOG 0x92) and WEIGHTS 0x9A/0x46 written while idle,
a symbol start that cuts the 800-transfer symbol 3 and so clears the valid
flags, a pilot symbol that loads the default as the noise log, a whole data
symbol whose prediction meets the noise floor, and 1,600 transfers of a
data symbol with Q_LOG 0x84. The case grows from 20,408 to 35,780 stim
lines at both lane counts, and both simulators pass it at both lane counts
(``tests/run_bench.sh both +case=config_change``, and with ``LANES=1``).

Results (2026-12-24, commit of this record's change)
---------------------------------------------------

::

  signoff run signoff/antenna.toml --only mutants -j 8
  PASS  mutants      2 of 2 items passed, 141 s
  29,all,caught,case=config_change,"rtl/gain_unit.sv:56: gen_lane[1].u_gain_unit.noise_delayed[1] stuck at 0 ..."
  1,all,caught,case=config_change,"rtl/gain_unit.sv:21: gen_lane[0].u_gain_unit.pred_delayed[0] stuck at 1 ..."

The partition's draw is the same as in ``signoff-03``; it now catches 27 of
30 (survivors 19, 22 and 23) and 16 of 20 control mutants (survivors 93, 99,
103 and 104), each with its reason in ``tb/README.rst``. ``--only bench,
coverage,design`` passed at the partition, and ``--only bench,coverage,
mutants`` at the top (see below). The layouts were not rebuilt and
``make signoff`` was not run again on the new case; the release runs of both
levels at ``3129713`` (run ``release-1.0b`` in ``runs/signoff-03.rst``) ran it
in bench, gate-level simulation and mutants, and passed.

At the top (``signoff run signoff/demap.toml --only bench,coverage,mutants
-j 8``): bench 16 of 16, coverage 3 of 3, mutants passed with the one
survivor 13 of ``signoff-03`` (the write queue's count, reasoned in
``tb/README.rst``), 29 of 30 as before.
