release17-01: release runs of the block's and the derivative's levels
=====================================================================

Run ``signoff-10`` signed off the block and the derivative of release 1.7
without release runs. The release runs (``signoff run LEVEL.toml --release``,
whose bars leave nothing open) ran afterwards in a fresh clone of commit
``5f5094f`` on those layouts: the build folder held the block's and the
derivative's levels taken through the clock slew ECO stage, whose
``final.def``, ``final.v`` and ``final.gds`` are byte for byte those of run
``signoff-10`` (``runs/signoff-11.rst``), and the partitions' sign-off
reports of run ``signoff-10`` for the tops' levels check. Two chains ran
side by side: ``antenna`` then ``demap`` on cores 0 to 7 (``-j 8``), and
``antenna_1l`` then ``demap_1l`` on cores 8 to 14 (``-j 7``), from 22:06 to
23:20.

::

  SIGNOFF PASS antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (907 s)
  SIGNOFF PASS demap: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (3,526 s)
  SIGNOFF PASS antenna_1l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults  (734 s)
  SIGNOFF PASS demap_1l: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (2,750 s)

Each run's record check compared its figures with ``runs/signoff.csv`` and
passed (17 or 18 of 18 items). With run ``signoff-12``'s release runs of
``antenna_1g2`` and ``demap_1g2``, every level of release 1.7 has passed a
release run. These runs were started by hand with sign-off's own command,
not by ``make signoff RELEASE=1``, and the project's own steps did not run
again here; they passed in run ``signoff-10`` on the same layouts.
