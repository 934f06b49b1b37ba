=========================================
release-1.4: the release runs at 1.4
=========================================

Release 1.4 is commit ``cbbf35c``. Its design and flow are those of
``6c35901``: the commits in between change the README, the documents, the
run records, the derivative's layout picture and two Makefile lines (the
README picture named per level, and the name of release 1.3's DEF checksum),
none of which is an input of a build stage.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
``6c35901`` with an empty build folder (run ``signoff-12``) and ended with
``make signoff: PASSED``. In that checkout, moved on to ``cbbf35c`` with its
build kept, ``signoff run --release`` then ran on each configuration, one
after the other::

    signoff run signoff/vence_gmc.toml --release
    SIGNOFF PASS vence_gmc: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vence_gmc_fast.toml --release
    SIGNOFF PASS vence_gmc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vence_gmc_e3.toml --release
    SIGNOFF PASS vence_gmc_e3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing stands open in ``signoff/pending`` or ``tb/pending``. The record
check compared each configuration's figures with ``runs/signoff.csv`` and
found them unchanged. At a release the sign-off command counts each design's
own testbench alone for the mutant bars, 27 of 30 and 19 of 20 on both
parts. The part's survivors are the three that the extra runs catch and the
table bank's ``side_valid`` stuck at 1, which is equivalent at the ports::

    survivor 8 (all): rtl/gmc_ingress.sv:151: bit 0 of 'frame_lines - 12'd1' stuck at 1
    survivor 23 (all): rtl/gmc_control.sv:129: bit 0 of '~b' stuck at 0 in 'a & ~b'
    survivor 26 (all): rtl/gmc_engine.sv:143: bit 7 of 'a[30:0] & b[30:0]' inverted
    survivor 96 (control): rtl/gmc_sram_256x64.sv:33: u_lane[1].u_bank_even.side_valid stuck at 1

The derivative's testbench leaves the same four, by the same lines::

    survivor 9 (all): rtl/gmc_ingress.sv:151: bit 0 of 'frame_lines - 12'd1' stuck at 1
    survivor 21 (all): rtl/gmc_control.sv:129: bit 0 of '~b' stuck at 0 in 'a & ~b'
    survivor 26 (all): rtl/gmc_engine.sv:143: bit 7 of 'a[30:0] & b[30:0]' inverted
    survivor 95 (control): rtl/gmc_sram_256x64.sv:33: u_lane[1].u_bank_even.side_valid stuck at 1

A first attempt at these runs stopped when the build machine's disk filled
with the build folders of earlier sessions. Those folders were removed and
the three runs were made again from the start; the figures above are from
the second attempt.

CI (``.ci/run`` in a fresh clone of ``cbbf35c`` with an empty HOME, at 4
layout threads beside the release runs) passed: ``ci: 14 passed, 0 failed``,
in 17 minutes, with each level's placed netlist proved equal to its RTL and
sign-off's early checks passed on both.

The part's final DEF is release 1.3's, MD5
``7dad0d13178c96cfe00e901ef5bb7dcb``, GDS ``b4580835056a78ca6e35bb46c986f184``.
The derivative's final DEF has MD5 ``ba62dfc1c522512cf0e6608ea9782e80`` and
its GDS ``889ca330bf69d8a0794fc3855537b9bc``. ``make release-1.3`` on
``cbbf35c`` rebuilt release 1.3 at ``0069b14`` to its released DEF in
6 minutes::

    release 1.3 final DEF rebuilt: md5 7dad0d13178c96cfe00e901ef5bb7dcb

Not run on ``cbbf35c`` itself: ``make signoff`` from an empty build, since
the commit changes no input of a build stage after ``6c35901``.
