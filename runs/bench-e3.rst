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

Case checks
===========

Two checks were added later to close the gaps noted above, and ``make ci``
runs both ahead of the bench. ``make cases-check`` copies the model and the
two case generators to a scratch folder, writes both case sets there as
``make cases`` does, and compares them byte for byte with ``tests/cases/``.
It fails on a file that differs, is missing or is extra, and on a generator
that fails or runs past 300 s. ``make case-files`` takes the folder of each
``$readmemh`` line from the testbench itself, for every run of the three
bench descriptions and for the extra runs of the sign-off configurations (45
runs, 62 files). It fails when that folder is missing or is not one of the
description's data folders, and when a run's command, pixel or table file is
missing or empty. Command and table files must also hold data, because an
empty command memory reads as the end command. A pixel file may hold none,
since ``regs`` sends no pixels. The part's testbench reads the copy that
``make bench-cases`` writes, so the target makes that copy first.

``make unit`` now also runs the block's smoke bench on ``vence_gmc_e3``
(``make unit-top-e3``). The define ``SMOKE_E3`` chooses the derivative's top
and its expected ID, and the vectors are the part's, because the output does
not depend on the engine count.

Each check was seen to fail on bad inputs in a scratch copy of the tree:

===========================  ==========================================  ==========================================
check                        bad input                                   result
===========================  ==========================================  ==========================================
``make cases-check``         ID ``474d4333`` edited to ``474d4331`` in   FAIL (3 wrong), one line per file, make
                             the derivative's ``regs.cmd``, the part's   exits with 2
                             ``cut_level.pix`` deleted, a stray
                             ``old_run.cmd`` added
``make cases-check``         focus of ``cusp_carry`` changed from 1200   FAIL (4 wrong), the command and pixel
                             to 1201 in ``tests/gen_extra_cases.py``,    files of both sets
                             cases not regenerated
``make cases-check``         a generator that fails on import, then a    FAIL with the generator's traceback, then
                             time limit of 2 s                           "stopped after 2 s" for all four runs
``make case-files``          case folder misspelt                        FAIL (12 wrong), each of the three
                             (``tests/cases/vence_gmc_3e/``) in the      ``$readmemh`` lines reads from a missing
                             derivative's testbench                      folder outside the data folders, for the
                                                                         description and the extra runs
``make case-files``          the same folder set to the part's           FAIL (6 wrong), outside the data folders,
                             ``tests/cases/``, or to its build copy      although every file is there
``make case-files``          the derivative's ``cut_level.cmd``          FAIL (1 wrong), "is missing"
                             deleted
``make case-files``          the derivative's ``workload.cmd`` cut to    FAIL (3 wrong), "holds no data" and "is
                             its header line, ``tables.hex`` emptied     empty"
``make case-files``          ``+test=stall`` for ``+test=stalls`` in     FAIL (2 wrong), both files missing
                             the derivative's description
``make case-files``          no build copy of the part's cases           FAIL (12 wrong), the folder is missing
``make unit-top-e3``         ``UNIT_WRONG=100``; the part's ID in the    each fails the run, with "FAIL read ID
                             derivative's top; its ingress elaborated    (0x000): 0x474d4331, expected
                             at four engines                             0x474d4333" and "dispatch: pixel for
                                                                         lane 3 of 3" for the last two
===========================  ==========================================  ==========================================

Some of the lines::

    cases-check: tests/cases/vence_gmc_e3/regs.cmd: differs, line 3: '00000002 00000000 474d4331 ffffffff', generated '00000002 00000000 474d4333 ffffffff'
    cases-check: tests/cases/cusp_carry.cmd: differs, line 3: '00000001 0000000c 000004b0 0000001f', generated '00000001 0000000c 000004b1 0000001f'
    case-files: designs/vence_gmc_e3.json: tb/vence_gmc_e3_tb.sv line 1548 reads from tests/cases/vence_gmc_3e/, outside the bench's data folders (tests/cases/vence_gmc_e3)
    case-files: designs/vence_gmc_e3.json: tb/vence_gmc_e3_tb.sv line 1548 reads from tests/cases/vence_gmc_3e/, which is missing

The steps of ``make ci`` up to the bench were timed in a fresh clone on a
loaded machine. The layout steps were not run again.

====================  ========  ==============================================
step                  time      result
====================  ========  ==============================================
``model-test``        1 s       22 passed
``derive-check``      1 s       5 files, 14 substitutions
``cases-check``       15 s      62 files of 2 case sets, byte for byte
``case-files``        0.3 s     45 runs of 6 benches, 62 files
``unit``              42 s      6 passed, the derivative's smoke run in 1 s
``verify``            170 s     bench, coverage and mutants pass, as before
====================  ========  ==============================================

``make cases`` runs its four generator runs side by side as well, in 14 s
instead of 48 s. Note that neither check shows that a testbench still reads
a file of each kind. A bench that dropped its command file would pass both,
and only its own runs would show it. The checks also compare the cases with
their generators, not with the engine count or ID that the derivative needs,
so a wrong option in ``scripts/write_cases.py`` would be regenerated
faithfully.
