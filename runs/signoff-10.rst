==================================================
signoff-10: release 1.2 signed off at both grades
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``dc6d2c8``, with an empty build folder. It rebuilt release 1.1 at its own
commit (final DEF MD5 ``1c0bdd1f...``, as released) for the pin comparison,
built the layout of run 8 of ``grade-1`` (final DEF MD5 ``fde3c9d2...``, GDS
``f16f042b...``, the same bytes as that run), wrote the hand-off views, and
ran the sign-off command on both configurations of the one database::

    SIGNOFF PASS vence_gmc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and then the project's own checks at both clocks, ending with ``make
signoff: PASSED``. ``--record`` wrote both configurations' figures to
``runs/signoff.csv``. Sign-off's ``frozen`` check compared the layout with
release 1.1's: 0 changes in ports, pin shapes, pin order and outline.

=======================================  ====================  ====================
figure                                   1.125 GHz             1.25 GHz
=======================================  ====================  ====================
setup slack, func, SS / TT / FF          +102.2 / +228.5 /     +13.2 / +139.5 /
                                         +282.7 ps             +193.7 ps
hold slack, FF, func / shift / capture   +9.7 / +9.7 / +9.7    +9.7 / +9.7 / +9.7
                                         ps                    ps
setup slack, shift and capture, SS       +2,582.9 ps           +2,582.9 ps
port skew (limit), clock skew            15.7 ps (44.5),       15.7 ps (40),
                                         30.4 ps               30.4 ps
static IR drop (estimate)                1.50%                 1.66%
power at the workload, TT (estimate)     75.3 mW               83.6 mW
of which leakage, and SLVT's share       1.33 mW, 0.0007 mW    1.33 mW, 0.0007 mW
``cfg_clk`` to ``clk``, setup / hold     176.6 / 29.8 ps       87.6 / 29.8 ps
``clk`` to ``cfg_clk``, setup / hold     229.8 / 37.1 ps       140.8 / 37.1 ps
=======================================  ====================  ====================

Both grades share every other figure: 60,591 cells after synthesis, 74,711
placed, 61.7% utilization, 74 SLVT cells (0.1%), 7,205 hold buffers
(554 um2, against 8,345 and 638 um2 in release 1.1), no DRC, LVS or router
fault, line and branch coverage 99.7% and 99.0%, and mutants 30 of 30 and
19 of 20 (27 of 30 by the release testbench alone, which is what counts at
a release). The worst hold path in every mode is a scan input in the CORDIC
(``u_cordic.g_stage[5].pixel_q[33]`` into ``g_stage[1].pixel_q[12]/SI``).

The five worst setup paths at 1.25 GHz, ``func`` at SS::

    13.2  u_cordic.g_stage[6].x_q[3]             ->  u_cordic.out[8]
    16.7  u_cordic.g_stage[2].g_y.x_direction_q  ->  u_cordic.g_stage[3].g_y.y_q[14]
    17.5  u_control.alpha[2]                     ->  u_control.partial_low[11]
    17.7  u_control.alpha[2]                     ->  u_control.partial_low[13]
    17.7  u_lane[3].u_engine.slot_q[88]          ->  u_lane[3].u_engine.step_back_r[0]

Own checks, at both clocks:

===========================  ====================================================
check                        result
===========================  ====================================================
``make check-floorplan``     passed; outline sized at 52.0%, this netlist 53.1%
``make stall-broadcast``     stall 186.3, 217.8, 215.3, 220.2 ps and broadcast
                             363.0, 369.8, 484.8, 452.5 ps at 1.125 GHz; stall
                             97.3, 128.8, 126.3, 131.2 ps and broadcast 274.0,
                             280.8, 395.8, 363.5 ps at 1.25 GHz
``make check-final``         SLVT 0.1% (74 of 74,711 cells); leakage added
                             0.0007 mW at TT
``make clock-insertion``     port registers at SS: ``clk`` 253.3 to 276.1 ps,
                             ``cfg_clk`` 249.1 to 255.9 ps (FF 149.5 to 163.8
                             and 144.7 to 151.7 ps), the same at both grades
``make xcheck``              passed
``make scan-shift``          passed, 16 chains, 13,604 flops
===========================  ====================================================

Not checked: antennas (ASAP7 has no rules); the IR drop with real feed
points; the SRAM figures at any corner but typical.
