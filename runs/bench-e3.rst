==================================================
bench-e3: the three-engine derivative at RTL
==================================================

The three-engine derivative ``vence_gmc_e3`` is the part's top with
``NUM_ENGINES`` at 3 and ``BLOCK_ID`` at 0x474D4333. Its top, testbench,
four-state and scan benches and file list are generated from the part's by
``scripts/derive_e3.py``, and its test cases by the part's case generators
run with ``--engines 3 --id 0x474D4333 --out tests/cases/vence_gmc_e3``. We
ran the derivative's testbench on the RTL of ``f60a87a``, which holds the
ingress calendar that follows the engine count, first with the simulator
directly on every run, then through the sign-off command's bench, coverage
and mutant checks. The part's ``make verify`` ran on the same tree.

Bench figures
=============

Every run passed, the twelve of the design description and the three extra
runs (``short_lines``, ``cut_level``, ``cusp_carry``). The twelve took 24 s
one after the other. From ``signoff run signoff/vence_gmc_e3.toml --only
lock,design,bench,coverage,mutants``::

    PASS  bench        16 of 16 items passed, 29 s
    figures: bench_pixels_per_cycle=0.5981 bench_latency_cycles=45 bench_stall_ratio=1.105 bench_gapped_pixels_per_cycle=0.5997

=================================  ===========  ==============  ===============
figure                             derivative   its limit       part (same run)
=================================  ===========  ==============  ===============
``pixels_per_cycle`` (workload)    0.5981       at least 0.594  0.7964
``gapped_pixels_per_cycle``        0.5997       at least 0.594  0.7998
``stall_ratio``                    1.105        at least 0.99   1.0482
``latency_cycles``                 45           at most 47      45
=================================  ===========  ==============  ===============

The workload rate is 0.7% above its floor, close to the 15-of-25 calendar's
0.6 less the frame gaps. The stall ratio is above 1 because the derivative's
full rate of 0.6 sits below the 0.75 that a ready duty of three quarters
lets out, so the stalls rarely hold the ingress. The four-state check of
``tb/xcheck_e3_tb.sv`` also ran once on the derivative's RTL: 2,610 cycles,
no unknown control output, XCHECK PASS.

The part's four figures are those that ``runs/signoff.csv`` records for
release 1.3, and its ``make verify`` passed lock, design, bench, coverage
(lines 99.8%, branches 99.5%) and mutants (30 of 30 and 19 of 20), so the
calendar change left the part's bench unchanged.

Coverage and mutants
====================

=====================  ==================================  ============
check                  derivative                          bar
=====================  ==================================  ============
lines                  99.8% (1,206 of 1,208)              at least 90%
branches               99.5% (405 of 407)                  at least 90%
mutants, all           30 of 30 (27 by its own bench)      26 of 30
mutants, control       19 of 20 (19 by its own bench)      14 of 20
=====================  ==================================  ============

The lines and branches not reached are the part's own two: the ``default``
item of the controller's state case (``gmc_control.sv`` line 437) and the
CORDIC's chroma saturation (``gmc_cordic.sv`` line 224).

One mutant survives, the same one as in the part's runs since release 1.2::

    survivor 95 (control): rtl/gmc_sram_256x64.sv:33: u_lane[1].u_bank_even.side_valid stuck at 1

Its proof ran out of time, so it was not set aside. We forced the register
high in a scratch harness around the derivative's testbench and compared
every output port, valid or not, in every cycle of all fifteen runs with an
unforced run. No output differed. The bank's read data did differ (859
cycles in the workload, 13,409 in ``frames``), but only in cycles where the
engine's stage P held no slot, and stage P's results are registered only for
a valid slot. No test can therefore catch it at the ports, and no case was
added for it.

Generator check
===============

``make derive-check`` regenerates the five derived files in memory. It
passes on the committed tree with 14 substitutions, each at its stated count.
It was seen to fail three times on bad inputs in a scratch copy:

==========================================  ==============================================
bad input                                   result
==========================================  ==============================================
``RATE`` edited by hand to 0.8 in           FAIL, the generated file differs from its
``tb/vence_gmc_e3_tb.sv``                   derivation at line 59, make exits with 2
the count of the ``CALENDAR_IDLE``          FAIL, the pattern matches once against the
substitution stated as 2                    stated two, make exits with 2
a fourth case-folder line added to the      FAIL, the pattern matches 4 times against the
part's testbench                            stated 3, and nothing is written
==========================================  ==============================================

The first two, from ``make derive-check``::

    derive-check: tb/vence_gmc_e3_tb.sv: differs from its derivation
    --- tb/vence_gmc_e3_tb.sv
    +++ tb/vence_gmc_e3_tb.sv (derived)
    @@ -59 +59 @@
    -  localparam real RATE = 0.8;
    +  localparam real RATE = 0.6;
    derive-check: FAIL (1 wrong)

    derive-check: tb/vence_gmc_tb.sv: 'localparam int CALENDAR_IDLE = 5;' matches 1 times, expected 2
    derive-check: FAIL (1 wrong)

The bench also fails on the two faults of the design review. With
``CALENDAR_IDLE`` left at 5 in the derivative's testbench, ``frames`` fails
with ``BENCH FAIL watchdog: timed write of 0x010 never made (pixel 30447)``.
With the ingress elaborated at four engines inside the three-engine top, the
workload fails on the dispatcher's assertion ``dispatch: pixel for lane 3 of
3``.

Test cases
==========

The part's ``tests/cases/`` regenerate byte for byte from the changed
generators, with the defaults and with the part's values given as options.
In the derivative's cases, ``frames`` and ``cusp_carry`` send each of their
tie pixels three times in a row instead of four, so that every lane sees it
(``cusp_carry`` in lines of three pixels). ``regs``, ``reset_cfg``,
``reset_alone``, ``reset_both`` and ``cfg_clock`` differ from the part's only
in the ``ID`` value they expect. Every other file is the part's but for the
header line.

Assumptions of four engines in the testbenches
==============================================

None needed a substitution beyond the named constants. The gapped arrival
pattern (a 2-cycle gap after every fourth of the first 20 pixels of a frame,
and the 20 pixels that the case generator leaves out of the measure) is
sized from the four-engine calendar. At three engines it still disturbs the
calendar's phase, and the measured part starts after it, so the figure holds.
The four-state and scan benches name no lane, and the scan bench takes its
chain lengths from the chain table of the netlist it runs on, with 16 chains
as the derivative has.

Note that with the simulator's zero start the testbench passes a run whose
case files are missing, since the empty command memory reads as the end
command. We saw this once when a scratch harness ran from the wrong folder.
The sign-off design check requires the case folder to exist, but not each
run's files in it.

Not run
=======

Nothing on a netlist: no synthesis, gate-level runs, equivalence, scan shift
or layout of the derivative, which comes later. The four-state check ran once
by hand and has no make target for the derivative yet. The derived cases
are committed generated files, and nothing in CI regenerates them.
