====================================
release-1.5: the release runs at 1.5
====================================

Release 1.5 is commit ``8be1cff``. Its design, flow, testbenches and checks
are those of ``cf09996``: the commit in between changes only the README, the
integration notes' figures, two sentences of the floorplan document and the
specification, the layout pictures and the run records, none of which is an
input of a build stage or a check.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
``cf09996`` with an empty build folder (run ``signoff-15``) and ended with
``make signoff: PASSED``. In that checkout, moved on to ``8be1cff`` with its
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
design's own testbench are those of release 1.4.2, by the same lines
(``gmc_control.sv`` line 130, where it was 129, since the file grew above
it)::

    survivor 8 (all): rtl/gmc_ingress.sv:151: bit 0 of 'frame_lines - 12'd1' stuck at 1
    survivor 23 (all): rtl/gmc_control.sv:130: bit 0 of '~b' stuck at 0 in 'a & ~b'
    survivor 26 (all): rtl/gmc_engine.sv:143: bit 7 of 'a[30:0] & b[30:0]' inverted
    survivor 96 (control): rtl/gmc_sram_256x64.sv:33: u_lane[1].u_bank_even.side_valid stuck at 1

The derivative's are numbers 9, 21, 26 and 95 at the same lines.

CI (``.ci/run`` in a fresh clone of ``8be1cff`` with an empty HOME, at the
default 8 layout threads, alone on the machine) passed: ``ci: 19 passed, 0
failed``, in 24 minutes 18 s, over the 20 minutes that CI aims at. The two
sign-off runs of lock, design, bench, coverage and mutants take about 5.7
and 4.5 minutes (mutants 246 s and 188 s); the derivative's, new in CI, is
what took CI past its aim, which release 1.4.2 met at 15 minutes 3 s. An
earlier pass on ``cf09996`` at 4 layout threads, beside the end of ``make
signoff``, took 22 minutes 34 s. Nothing was cut from CI to meet the aim;
the miss stands in the README.

The layouts are those of ``signoff-15``: the part's final DEF MD5
``fda3613139a4f9f8fb197cdd98a3bb9f`` and the derivative's
``82fc48cf45f845a187402f004004540d``.

Not run on ``8be1cff`` itself: ``make signoff`` from an empty build, since
the commit changes no input of a build stage or check after ``cf09996``.
