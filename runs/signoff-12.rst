=====================================================================
signoff-12: release 1.4, the part and the derivative signed off
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``6c35901``, with an empty build folder. It rebuilt release 1.1 at its own
commit (final DEF MD5 ``1c0bdd1f...``, as released) for the part's pin
comparison, built the four-engine part from the per-level flow and found its
final DEF equal to release 1.3's::

    PASS  build/vence_gmc/final.def md5 7dad0d13178c96cfe00e901ef5bb7dcb, release 1.3's final DEF

built the three-engine derivative (final DEF MD5 ``ba62dfc1...``, GDS
``889ca330...``, the same bytes as run ``e3-layout-1``), wrote both levels'
hand-off views, and ran the sign-off command on the three configurations, one
at a time::

    SIGNOFF PASS vence_gmc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_e3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then the own checks of each level, ending with ``make signoff:
PASSED``. ``--record`` wrote the figures of all three configurations to
``runs/signoff.csv``. The whole run took 84 minutes at 8 layout threads.

The part
========

The part's layout is release 1.3's, so every figure of run ``signoff-11``
came out again: setup +99.4 ps at 1.125 GHz and +10.4 ps at 1.25 GHz (SS),
hold +10.6 ps at FF in every mode, port skew 22.1 ps, IR drop 1.33% and
1.48%, power 72.6 and 80.6 mW, and its own checks with the same figures
(stall, broadcast, clock insertion, useful skew, 1,845 hold cells of
112.5 um2, logic power 22.939 mW against 24.36 mW, four-state check and scan
shift).

The derivative
==============

The derivative has no earlier layout to be frozen against, so its
``frozen`` check does not apply. Its sign-off figures::

    figures: bench_pixels_per_cycle=0.5981 bench_latency_cycles=45 bench_stall_ratio=1.105 bench_gapped_pixels_per_cycle=0.5997 synth_cells=46885 die_area_um2=24697 core_area_um2=22920 cell_area_um2=8366.5 wire_length_um=3.6494e+05 power_mw=57.479 period_ns=0.889 setup_slack_ns=0.027939 hold_slack_ns=0.00963 timed_endpoints=78353 exceptions=5 excepted_endpoints=0

=======================================  ==============================
figure                                   1.125 GHz
=======================================  ==============================
setup slack, func, SS / TT / FF          +27.9 / +181.6 / +254.7 ps
hold slack, FF, func / shift / capture   +9.8 / +9.6 / +9.6 ps
setup slack, shift and capture, SS       +2,554.7 ps
port skew (limit), clock skew            17.4 ps (44.5), 31.3 ps
static IR drop (estimate)                1.33%
power at the workload, TT (estimate)     57.5 mW
logic power (total less SRAMs)           18.18 mW
``cfg_clk`` to ``clk``, setup / hold     114.8 / 27.6 ps
``clk`` to ``cfg_clk``, setup / hold     217.1 / 61.3 ps
cells after synthesis, placed            46,885, 52,269
final utilization                        58.4%
coverage, lines / branches               99.8% / 99.5%
mutants, all / control                   30 of 30 / 19 of 20 (27 of 30
                                         by the derivative's testbench
                                         alone)
=======================================  ==============================

Power by group at the workload, TT (``make signoff-power``)::

    group              cells  internal switching   leakage   stated     total  (mW)
    clock network       1038     1.456     2.167    0.0026    0.000     3.626
    registers          10802     6.180     1.313    0.0073    0.000     7.500
    combinational      38347     2.569     4.257    0.0123    0.000     6.838
    hold buffers        1588     0.060     0.048    0.0001    0.000     0.108
    SRAMs                  8    24.209     0.059    1.0312   14.000    39.299
    spare cells          494     0.107     0.000    0.0008    0.000     0.108
    logic power (total less SRAMs) 18.180 mW of 57.479 mW

Own checks of the derivative:

===========================  ====================================================
check                        result
===========================  ====================================================
``make check-floorplan``     passed; die 343.872 x 71.82 um, starting utilization
                             52.0% (11,924.7 um2 of cells and macros), chains of
                             292 to 764 flops
``make stall-broadcast``     stall 178.8, 206.6, 226.2 ps and broadcast 301.2,
                             330.7, 413.1 ps at lanes 0 to 2
``make check-final``         SLVT share 0.0% (0 of 52,269 cells)
``make clock-insertion``     port registers at SS: ``clk`` 252.3 to 272.3 ps,
                             ``cfg_clk`` 244.2 to 261.4 ps (limit 300 ps)
``make hold-cells``          1,588 hold cells (limit 2,980), 96.8 um2 (limit
                             229.3), limits scaled by 10,802 / 13,048 flops
``make signoff-power``       logic power 18.180 mW of 57.479 mW, no limit
``make xcheck``              2,610 cycles, no unknown control output
``make scan-shift``          16 chains, 10,802 flops, 1,553 shift cycles
===========================  ====================================================

Not run here: ``signoff run --release``, which follows on the release
commit (run ``release-1.4``).
