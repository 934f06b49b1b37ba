==================================================
signoff-11: release 1.3 signed off at both grades
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``3be9ad6``, with an empty build folder. It rebuilt release 1.1 at its own
commit (final DEF MD5 ``1c0bdd1f...``, as released) for the pin comparison,
built the layout of run 12 of ``recovery-2`` (final DEF MD5 ``7dad0d13...``,
GDS ``b4580835...``, the same bytes as that run), wrote the hand-off views,
and ran the sign-off command on both configurations of the one database::

    SIGNOFF PASS vence_gmc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and then the project's own checks at both clocks, ending with ``make
signoff: PASSED``. ``--record`` wrote both configurations' figures to
``runs/signoff.csv``. Sign-off's ``frozen`` check compared the layout with
release 1.1's: 0 changes in ports, pin shapes, pin order and outline.

=======================================  ====================  ====================
figure                                   1.125 GHz             1.25 GHz
=======================================  ====================  ====================
setup slack, func, SS / TT / FF          +99.4 / +221.1 /      +10.4 / +132.1 /
                                         +277.5 ps             +188.5 ps
hold slack, FF, func / shift / capture   +10.6 / +10.6 /       +10.6 / +10.6 /
                                         +10.6 ps              +10.6 ps
setup slack, shift and capture, SS       +2,569.6 ps           +2,569.6 ps
port skew (limit), clock skew            22.1 ps (44.5),       22.1 ps (40),
                                         40.4 ps               40.4 ps
static IR drop (estimate)                1.33%                 1.48%
power at the workload, TT (estimate)     72.6 mW               80.6 mW
logic power (total less SRAMs)           22.94 mW              25.49 mW
``cfg_clk`` to ``clk``, setup / hold     143.0 / 26.7 ps       54.0 / 26.7 ps
``clk`` to ``cfg_clk``, setup / hold     294.6 / 36.8 ps       205.6 / 36.8 ps
=======================================  ====================  ====================

Both grades share every other figure: 57,109 cells after synthesis, 64,715
placed, 58.1% utilization, no SLVT cell, 1,845 hold cells (112.5 um2), no DRC,
LVS or router fault, line and branch coverage 99.8% and 99.5%, and mutants 30
of 30 and 19 of 20 (27 of 30 by the release testbench alone, which is what
counts at a release). The worst setup path at 1.25 GHz, ``func`` at SS, is
``u_control.alpha[1]`` to ``u_control.partial_low[10]`` (+10.4 ps); the worst
hold path in every mode is ``u_cordic.g_stage[1].pixel_q[35]`` to
``g_stage[2].pixel_q[35]`` (+10.6 ps at FF).

Own checks, at both clocks:

===========================  ====================================================
check                        result
===========================  ====================================================
``make check-floorplan``     passed; starting utilization 51.5% (14,868.2 um2 of
                             cells and macros), chains of 851 flops at most
``make stall-broadcast``     stall 219.4, 235.8, 326.6, 304.0 ps and broadcast
                             378.0, 414.7, 408.1, 394.8 ps at 1.125 GHz; stall
                             130.4, 146.8, 237.6, 215.0 ps and broadcast 289.0,
                             325.7, 319.1, 305.8 ps at 1.25 GHz
``make check-final``         SLVT share 0.0% (0 of 64,715 cells), utilization
                             58.1%, SLVT leakage 0.0000 mW
``make clock-insertion``     port registers at SS: ``clk`` 256.0 to 282.5 ps,
                             ``cfg_clk`` 263.6 to 288.4 ps (limit 300 ps)
``make useful-skew``         no register needs its skew (13,048 on ``clk``,
                             292 on ``cfg_clk``)
``make recovery-targets``    1,845 hold cells (limit 3,600), 112.5 um2 (limit
                             277); logic power 22.939 mW at 1.125 GHz (limit
                             24.36), 25.487 mW at 1.25 GHz
``make xcheck``              2,326 cycles, no unknown control output
``make scan-shift``          16 chains, 13,048 flops, 1,727 shift cycles
===========================  ====================================================

From ``make recovery-targets``::

    PASS  1845 hold cells, limit 3600
    PASS  112.5 um2 of hold cells, limit 277.0 um2
    logic power (total less SRAMs) 22.939 mW of 72.563 mW
    PASS  logic power 22.939 mW, limit 24.360 mW
    logic power (total less SRAMs) 25.487 mW of 80.565 mW

Against run ``signoff-10`` (release 1.2), setup at SS fell by 2.8 ps at both
grades and hold at FF rose from 9.7 to 10.6 ps in every mode. Port skew rose
from 15.7 to 22.1 ps and the tree's flop skew from 30.4 to 40.4 ps, since the
tree now spends no skew on purpose and the banks take their clock ahead of
the flops. The clock insertion at the ``cfg_clk`` port registers rose from
255.9 to 288.4 ps, 11.6 ps under its limit. The ``cfg_clk`` to ``clk``
crossing has 54.0 ps of setup at 1.25 GHz, against 87.6 ps, and its hold
26.7 ps, against 29.8 ps, which tightens the top's skew budget on the early
side by 3.1 ps (*Integration notes*, section Clocks).

Not run here: ``signoff run --release``, which follows on the release
commit (run ``release-1.3``), and CI.
