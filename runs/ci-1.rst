===================================
ci-1: CI's longer jobs side by side
===================================

Release 1.5 added the derivative's sign-off bench, coverage and mutants to
``make ci``, and CI then took 24 minutes 18 s alone on the release commit
(run ``release-1.5``), over its 20-minute aim. ``make ci`` ran its 19 steps
one after another, while only a level's own layout steps depend on each
other.

We timed every step alone and in order in a fresh clone of ``16d7ebe``
(release 1.5 and its record), with an empty HOME, at the default 8 layout
threads, on the 15-core machine. CPU is user and system time of the step
and its children.

=====================================  ========  =========
step                                   wall (s)  CPU (s)
=====================================  ========  =========
packages (apt, pytest)                 6.6       6.5
model tests, derivative's files        4.1       4.1
``make cases-check``                   27.8      139.7
``make case-files``                    0.5       0.5
``make unit``                          61.5      73.1
``make verify`` (the part)             227.5     1,893.9
``make verify-e3``                     190.9     1,580.4
``make reset-frames``, both levels     20.1      193.4
``make engine-count``, both levels     1.4       4.0
synthesis, part / derivative           31.1      60.9 / 77.2
                                       / 35.4
placement, part / derivative           45.6      226.2 / 149.3
                                       / 36.2
``make check-floorplan``, part /       59.0      59.0 / 65.4
derivative                             / 65.4
``make equivalence``, part /           72.6      132.7 / 97.8
derivative                             / 50.2
``make early``, part / derivative      201.0     923.3 / 760.7
                                       / 167.6
total                                  1,304.6   6,448.0
=====================================  ========  =========

The two sign-off bench runs keep about eight cores busy on average and the
two early runs four to five, and these four take four fifths of the CPU
time. The 6,448 CPU-seconds need at least 430 s on 15 cores and 806 s on 8.

Fix (commit ``ec6c07a``): ``make ci`` runs the quick checks of the sources
first (model tests, the derivative's generated files, the case files), then
seven jobs at once, each into its own log under ``build/ci``: the case-set
regeneration, the unit benches, each level's sign-off bench run, the frames
around a configuration reset with the engine-count check of both levels,
and each level's layout, which places the level and then runs the floorplan
check, equivalence and the early checks together. It then prints each
job's result and fails if any failed, with the tail of that job's log. The
19 steps are the same.

``.ci/run`` in fresh clones of ``ec6c07a``, empty HOME, default 8 layout
threads, alone on the machine:

==============================  =========  ======================  =====================
job                             one after  15 cores (s)            8 cores, ``taskset``
                                another    trial / ``ec6c07a``     ``-c 0-7`` (s)
                                (s)
==============================  =========  ======================  =====================
``cases-check``                 27.8       43 / 70                 89
``unit``                        61.5       113 / 175               173
``verify``                      227.5      448 / 572               790
``verify-e3``                   190.9      402 / 503               729
``frames``                      21.4       51 / 62                 103
``layout-vence_gmc``            409.4      542 / 680               885
``layout-vence_gmc_e3``         354.8      494 / 633               801
whole ``.ci/run``               about      550 / 692               896
                                1,305
==============================  =========  ======================  =====================

::

    verify: passed in 572 s, see build/ci/verify.log
    verify-e3: passed in 503 s, see build/ci/verify-e3.log
    frames: passed in 62 s, see build/ci/frames.log
    layout-vence_gmc: passed in 680 s, see build/ci/layout-vence_gmc.log
    layout-vence_gmc_e3: passed in 633 s, see build/ci/layout-vence_gmc_e3.log
    ci: 19 passed, 0 failed

The trial ran the first version of the change (below), uncommitted, on
``16d7ebe``. The load
average reached 46 in the trial and 43 on ``ec6c07a``, with at most
16.4 GB of memory in use. Each job takes longer than alone, the mutants
about twice as long (444 s against 225 s for the part), but CI ends in 9 to
11.5 minutes on 15 cores and in 15 minutes on 8. The part's layout job,
whose early checks start last, sets the end.
CI on ``fcfb6cb``, which adds this record to ``ec6c07a``, passed in 586 s
in the same way on 15 cores.

Same results side by side: the sign-off reports of both levels' bench runs
and early checks in the trial equal those of the steps run one after
another in every item, apart from run times and folder names (coverage
99.836% and 99.513%, mutants 30 of 30 and 19 of 20 at both levels, the
same figures), and both levels' placed DEFs are byte-identical (part
``c1b95a19a77cf4a7410cb24751f61781``, derivative
``a32adf0645906a06dcb40e8c360ff825``).

Seen failing: ``make ci CI_JOBS="unit frames" UNIT_WRONG=1`` ends with
``unit: FAILED (exit 2)``, ``frames: passed in 22 s`` and ``ci: FAILED:
unit``, exit 2.

A first version stopped each job after 30 minutes. When it stopped a job,
the simulations under that job's own time-outs kept running, because those
time-outs put them in process groups of their own, so the outer limit was
dropped. Each step keeps its own limit (300 s a unit bench or reset-frames
run, and the sign-off command's own).

Not known or not run: the core count of the CI machine (CI on the release
1.5 commit took 1,570 s there, against 1,458 s here, so it is close to this
machine's). Sign-off's bench and mutant runs have time-outs that the
project does not set; none was reached at a load of 46, but a much
smaller or busier machine would come nearer to them. No layout stage,
constraint, RTL or check changed, so no layout or sign-off run was made.
