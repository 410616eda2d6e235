CI time
=======

CI runs ``.ci/run`` on a clean checkout, which calls ``make -j3 ci``: the
sign-off command's lock, design, bench, mutant and coverage checks, the
four-state reset check, the flow through placement, ``signoff run --early``
on the placed database and the floorplan check. The requirements aim it at
20 minutes. Each time below is from a clone of the named commit, run with an
empty HOME on this 15-core machine, with nothing else running unless
stated.

Before
------

At 9574d49 (``NUM_CORES=8``, ``FLOW_CORES=6``) CI passed in 1,610 s (26.8
minutes). The mutant check set the time alone. Its parts, from the files it
wrote:

==================================================  =========  =========
part                                                from (s)   to (s)
==================================================  =========  =========
pool of 150 mutants built (``mutated.v``)           0          84
mutant bench built                                  84         197
nine runs and their repeats without a mutant        197        408
mutant runs, 8 at a time                            444        1,537
proofs and report                                   1,537      1,610
==================================================  =========  =========

The flow, from synthesis to the placed database, took 9.9 minutes beside
it, and ``signoff --early`` another 1.8, so everything else was done by
11.6 minutes. The bench and coverage checks, inside the same sign-off run,
took 247 s and 190 s alongside the mutants. A surviving mutant runs every
run, the workload last at 100 to 200 s, while a caught one stops at its
first failing run, mostly ``retune_cancel`` after the short runs.

Changes
-------

* The mutant runs get ten cores and the flow five, which together fill the
  machine while both run (``.ci/run``). The flow finishes well before the
  mutant check starts its runs, so the cores it frees go to the runs.
* Two survivors now fail in ``retune_cancel`` and the workload (see
  ``mutant_draws.rst``), so they no longer run every run. The other eight
  still do, since no test can catch them.

No check was dropped.

After
-----

Figures to follow from the CI run of daccff8.
