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

At 3083327, with both changes (``NUM_CORES=10``, ``FLOW_CORES=5``), CI
passed in 1,520 s (25.3 minutes). The mutant check drew the release run's
pool order and caught 27 of 30 and 15 of 20.

==================================================  =========  =========
part                                                from (s)   to (s)
==================================================  =========  =========
mutant bench built                                  0          97
nine runs and their repeats without a mutant        97         260
mutant runs, 10 at a time                           260        1,154
mutant 112's runs                                   1,154      1,447
proofs and report                                   1,447      1,520
==================================================  =========  =========

The flow's placed database was written at 493 s and ``signoff --early``
ended at 607 s. The mutant runs took as long as with eight cores, because
their end is a chain. Mutant 95 must run every run, the drift runs of the
extra bench last, before the check sets it aside, and only then is its
replacement 112 drawn, which runs every run again (its workload alone 150 s
beside the others). The eight survivors that change no output do the same,
each about 250 to 330 s of runs. The chain is the check's own order, and
the runs are the checks, so the rest of the time can come only from more
cores for the bulk of the mutant runs.

At 46232a0, with twelve cores for the sign-off runs and three for the flow,
CI passed in 1,119 s (18.7 minutes). This run drew the refill's pool
order, in which the control draw's 112 is the equalizer mutant, caught by
``retune_cancel`` after 39 s, and the mutant check caught 27 of 30 and 16
of 20. The mutant bench was built at 105 s, its runs without a mutant
ended at 267 s, the last mutant run ended at 1,118 s, and the flow's
placed database and ``signoff --early`` were done at 488 s and 594 s.

A second run of 46232a0, started beside the release run's detailed route
(six threads at the lowest priority), took 1,570 s. It drew the same
order and caught the same mutants, but every part ran slower (the mutant
bench built at 156 s, the placed database at 702 s, the workload without a
mutant in 186 s), so it says nothing about CI on a quiet machine.

No run of 46232a0 has drawn the release run's order. In that order 112 is
a survivor that runs every run after 95 is set aside, which took 293 s at
3083327, so CI would take about 1,400 s (23 minutes), an estimate from
that run and not a measurement. CI therefore meets the 20-minute aim in
one of the two orders only.

The machine's CI run of 637f368 (the same cores) passed in 1,445 s (24.1
minutes). Its mutant check's pool order was not read.

``.ci/run`` from a clean clone of f7dace2, with an empty HOME, passed in
729 s (12.1 minutes). Its mutant and coverage checks stopped at once,
because the failing drift run stands in ``signoff/pending`` and neither
check runs with a failing run, so the time is that of the bench's twelve
runs, the four-state check and the flow to placement with
``signoff --early``. It says nothing of CI's time once the mutant check
runs again with the new runs.
