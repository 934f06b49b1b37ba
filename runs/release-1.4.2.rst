========================================
release-1.4.2: the release runs at 1.4.2
========================================

Release 1.4.2 is commit ``1f75d48``. Its design, flow, testbenches and
checks are those of ``6e86689``: the commits in between change only the
README, the tools README, the review table and the run records, none of
which is an input of a build stage or a check.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
``6e86689`` with an empty build folder (run ``signoff-14``) and ended with
``make signoff: PASSED``. In that checkout, moved on to ``1f75d48`` with its
build kept, ``signoff run --release`` then ran on each configuration, one
after the other::

    signoff run signoff/vence_gmc.toml --release
    SIGNOFF PASS vence_gmc: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vence_gmc_fast.toml --release
    SIGNOFF PASS vence_gmc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vence_gmc_e3.toml --release
    SIGNOFF PASS vence_gmc_e3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing stands open in ``signoff/pending`` or ``tb/pending``. The record
check compared each configuration's figures with ``runs/signoff.csv`` (18
of 18 items) and found them unchanged. The mutant survivors of each
design's own testbench are those of release 1.4, by the same lines::

    survivor 8 (all): rtl/gmc_ingress.sv:151: bit 0 of 'frame_lines - 12'd1' stuck at 1
    survivor 23 (all): rtl/gmc_control.sv:129: bit 0 of '~b' stuck at 0 in 'a & ~b'
    survivor 26 (all): rtl/gmc_engine.sv:143: bit 7 of 'a[30:0] & b[30:0]' inverted
    survivor 96 (control): rtl/gmc_sram_256x64.sv:33: u_lane[1].u_bank_even.side_valid stuck at 1

The derivative's are numbers 9, 21, 26 and 95 at the same lines.

CI (``.ci/run`` in a fresh clone of ``1f75d48`` with an empty HOME, at 4
layout threads) passed twice: ``ci: 18 passed, 0 failed``. Beside the
release run of ``vence_gmc`` it took 23 minutes 44 s, over the 20 minutes
that CI aims at, and alone 15 minutes 3 s. The SRAM budget and the hold
correlation are not in CI, since they need a routed layout and a full
sign-off run.

The layouts are release 1.4's: the part's final DEF MD5
``7dad0d13178c96cfe00e901ef5bb7dcb`` and GDS
``b4580835056a78ca6e35bb46c986f184``, the derivative's final DEF
``ba62dfc1c522512cf0e6608ea9782e80`` and GDS
``889ca330bf69d8a0794fc3855537b9bc``, with the synthesized netlists and
hand-off views of ``flow/releases/``.

Not run on ``1f75d48`` itself: ``make signoff`` from an empty build, since
the commit changes no input of a build stage or check after ``6e86689``.
