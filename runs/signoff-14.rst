=============================================================
signoff-14: release 1.4.2, both layouts unchanged, signed off
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``6e86689``, with an empty build folder, in 120 minutes at 8 layout threads.
That commit adds the SRAM budget and the hold correlation to the own checks
of both levels; design, constraints and flow stages are release 1.4.1's.
The 26 minutes more than ``signoff-13`` include the two new checks of both
levels (18 timing sessions of the SRAM budget and six of the flow's hold
paths); the run's steps were not timed one by one.

The run rebuilt release 1.1 at its own commit (final DEF MD5
``1c0bdd1f...``) for the part's pin comparison, built both levels and their
hand-off views, and found them equal to release 1.4::

    PASS  build/vence_gmc/final.def md5 7dad0d13178c96cfe00e901ef5bb7dcb, release 1.3's final DEF
    PASS  23 files of build/vence_gmc are release 1.4's byte for byte
    PASS  17 files of build/vence_gmc_e3 are release 1.4's byte for byte

The files are each level's synthesized netlist (part ``f05c0356...``,
derivative ``e7ebce33...``), final DEF (``7dad0d13...``, ``ba62dfc1...``),
GDS (``b4580835...``, ``889ca330...``) and every hand-off view, against the
lists in ``flow/releases/``, which were written from run ``signoff-12``'s
build. The sign-off command then ran on the three configurations, one at a
time::

    SIGNOFF PASS vence_gmc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_e3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again, and it came out unchanged: every
recorded figure of the three configurations is that of ``signoff-12``. The
own checks of each level followed, and the run ended with ``make signoff:
PASSED``.

=============================  ==================================  ==================================
own check                      ``vence_gmc``                       ``vence_gmc_e3``
=============================  ==================================  ==================================
``make check-floorplan``       passed, as ``signoff-12``           passed, as ``signoff-12``
``make stall-broadcast``       stall 219.4 to 326.6 ps, broadcast  stall 178.8 to 226.2 ps, broadcast
                               378.0 to 414.7 ps (1.125 GHz)       301.2 to 413.1 ps
``make check-final``           0 SLVT cells                        0 SLVT cells
``make clock-insertion``       ``clk`` 282.5, ``cfg_clk`` 288.4    ``clk`` 272.3, ``cfg_clk`` 261.4
                               ps at SS                            ps at SS
``make useful-skew``           passed                              not a check of this level
``make recovery-targets``      1,845 hold cells, 112.5 um2, logic  not a check of this level
                               power 22.939 mW (limit 24.36)
``make hold-cells``            (in recovery-targets)               1,588, 96.8 um2
``make signoff-power``         (in recovery-targets)               18.180 mW of logic
``make xcheck``                passed                              passed
``make scan-shift``            16 chains, 13,048 flops             16 chains, 10,802 flops
``make engine-count``          stops at 2 and 5, elaborates 3, 4   stops at 2 and 5, elaborates 3, 4
``make reset-frames``          6 runs passed                       6 runs passed
``make sram-budget``           passed, both grades: every budget   passed: every budget as in
                               as in ``sram-budget-1``             ``sram-budget-1``
``signoff-hold-correlation``   11.1 ps less 3.23 ps leaves         11.1 ps less 4.93 ps leaves
                               7.87 ps (``vence_gmc_fast``)        6.17 ps (func)
=============================  ==================================  ==================================

Sign-off figures, as in ``signoff-12``::

    vence_gmc       setup_slack_ns=0.099446 hold_slack_ns=0.010631 power_mw=72.563 (1.125 GHz)
    vence_gmc_fast  setup_slack_ns=0.010447 hold_slack_ns=0.010631 power_mw=80.565 (1.25 GHz)
    vence_gmc_e3    setup_slack_ns=0.027939 hold_slack_ns=0.00963  power_mw=57.479

Lines of the new checks::

    vence_gmc_fast  fakeram_256x64   setup at SS, at most                55.0   259.41     259 PASS  func     ce_in      +0.000  u_egress.stall_q$_SDFF_PP0_/QN -> u_lane[0].u_bank_even.u_macro/ce_in
    vence_gmc_e3    fakeram_256x64   hold at FF, at most                 55.0    75.02      75 PASS  func     wd_in      +0.000  u_lane[2].u_engine.bcast_data[58]$_DFF_P_/QN -> u_lane[2].u_bank_even.u_macro/wd_in[58]
    SRAM BUDGET PASSED
    PASS  repair target 11.10 ps less 4.93 ps (at u_ingress.skid_beat[18]$_DFF_P_/D, of 694 endpoints under 20 ps) leaves 6.17 ps at sign-off, against 6.00 ps
    make signoff: PASSED

Every budget of both levels came out equal to that of run ``sram-budget-1``
to the hundredth of a ps, since the layouts and sign-off's extraction are
the same.

The layout pictures in ``runs/`` stand for both layouts, which did not
change. Not run here: ``signoff run --release``, which follows on the
release commit (run ``release-1.4.2``).
