=========================================
release-1.2: the release runs at 1.2
=========================================

Release 1.2 is commit ``1295701``. Its design is that of ``dc6d2c8``: the
commit in between changes the README, the documents and the run records
only, none of which is an input of the build.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
``dc6d2c8`` with an empty build folder (run ``signoff-10``) and ended with
``make signoff: PASSED``. In that checkout, moved on to ``1295701`` with its
build kept, ``signoff run --release`` then ran on each configuration of the
one database, one after the other::

    signoff run signoff/vence_gmc.toml --release
    SIGNOFF PASS vence_gmc: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vence_gmc_fast.toml --release
    SIGNOFF PASS vence_gmc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands open in ``signoff/pending`` or ``tb/pending``. The record
check compared each configuration's figures with ``runs/signoff.csv`` and
found them unchanged. At a release the sign-off command counts the
design's own testbench alone for the mutant bars (27 of 30 and 19 of 20),
not the extra runs that catch the other three.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on ``1295701``:
``ci: 6 passed, 0 failed``, in about 11 minutes.

The release's layout has final DEF MD5 ``fde3c9d22c3c074a03051d7cb7ab945f``
and GDS MD5 ``f16f042b525ca1ad4848be8371e19de3``. Release 1.1 still
rebuilds at ``7dbf1a1`` to its released DEF (MD5 ``1c0bdd1f...``), which
``make release-1.1`` checked in the same run.

Not run on ``1295701`` itself: ``make signoff`` from an empty build, since the
commit changes no input of the build after ``dc6d2c8``.
