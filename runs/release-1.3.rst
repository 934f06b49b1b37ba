=========================================
release-1.3: the release runs at 1.3
=========================================

Release 1.3 is commit ``0069b14``. Its design is that of ``3be9ad6``: the
commits in between change the README, the documents, the tools README and
the run records only, none of which is an input of the build.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
``3be9ad6`` with an empty build folder (run ``signoff-11``) and ended with
``make signoff: PASSED``. In that checkout, moved on to ``0069b14`` with its
build kept, ``signoff run --release`` then ran on each configuration of the
one database, one after the other::

    signoff run signoff/vence_gmc.toml --release
    SIGNOFF PASS vence_gmc: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vence_gmc_fast.toml --release
    SIGNOFF PASS vence_gmc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands open in ``signoff/pending`` or ``tb/pending``. The record
check compared each configuration's figures with ``runs/signoff.csv`` and
found them unchanged (18 of 18). At a release the sign-off command counts
the design's own testbench alone for the mutant bars (27 of 30 and 19 of
20); its survivors are the three that the extra runs catch::

    survivor 8 (all): rtl/gmc_ingress.sv:145: bit 0 of 'frame_lines - 12'd1' stuck at 1
    survivor 23 (all): rtl/gmc_control.sv:129: bit 0 of '~b' stuck at 0 in 'a & ~b'
    survivor 26 (all): rtl/gmc_engine.sv:143: bit 7 of 'a[30:0] & b[30:0]' inverted

CI (``.ci/run`` in a fresh clone of ``0069b14`` with an empty HOME) passed:
``ci: 6 passed, 0 failed``, in about 14 minutes, with the placed netlist
proved equal to the RTL.

The release's layout has final DEF MD5 ``7dad0d13178c96cfe00e901ef5bb7dcb``
and GDS MD5 ``b4580835056a78ca6e35bb46c986f184``. Release 1.1 rebuilt at
``7dbf1a1`` to its released DEF (MD5 ``1c0bdd1f...``) in the same run, and
release 1.2 rebuilt at ``1295701`` to its released DEF (MD5
``fde3c9d2...``) with ``make release-1.2`` in run ``recovery-1``.

Not run on ``0069b14`` itself: ``make signoff`` from an empty build, since the
commit changes no input of the build after ``3be9ad6``.
