=================================================
signoff-9: first sign-off at 1.25 GHz, trial
=================================================

Run 5 of ``grade-1`` (all RTL changes, synthesis at 0.8 ns) was signed off as
``vence_gmc_fast`` with ``signoff run signoff/vence_gmc_fast.toml`` on its
own build, before the frozen comparison and the extra bench were in the
configuration. Every check passed but ``record``, which had no row for the
new configuration yet::

    SIGNOFF FAIL vence_gmc_fast (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

=======================================  ==================
figure                                   value
=======================================  ==================
setup slack, func, SS / TT / FF          +4.3 / +130.1 / +184.6 ps
hold slack, every mode, FF               +10.6 ps
setup slack, shift and capture, SS       +2,559.5 ps
port skew, clock skew                    15.2 ps, 25.8 ps
power at 1.25 GHz, TT (leakage)          82.9 mW (1.33 mW)
static IR drop                           1.23% (estimate)
utilization, placed cells                61.7%, 75,394
mutants, all / control                   27 of 30 / 19 of 20
=======================================  ==================

The own floorplan check then failed on this layout's starting utilization,
53.7% against 52% ±1 in the fixed outline, which led to run 6 of
``grade-1``: synthesis at the 1.125 GHz clocks (53.1%). The layout of run 6
replaced this one; run ``signoff-10`` signs it off at both grades. The three
surviving mutants of the draw got runs of their own
(``tests/gen_extra_cases.py``): ``short_lines``, ``cut_level`` and
``cusp_carry`` catch them.
