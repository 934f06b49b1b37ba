===================================================
reset-frames-1: frames around a configuration reset
===================================================

Review table rows E2 and E4 had stayed open since release 1.1. No bench run
started a frame inside a configuration reset, and the model applied that
reset at one position of the pixel stream, so it could not express a frame
that starts one cycle before the reset acts or at its first edge. The rule
for those frames (interface specification, Registers) had been worked by
hand only. This run closes both rows on the released RTL, which did not
change.

Model
=====

``Block.configuration_reset(first, last)`` now takes R1 and Rk, the clk
edges of the first and last ``cfg_clk`` edges at which the reset acts, and
``push`` takes the cycle at which a frame's first pixel is admitted. At each
frame start the model applies the rule: a frame up to R1 samples the old
``FRAME_LINES``, later ones sample 2160, and frames from R1 - 1 to Rk - 1
are scene cuts, and so is the first one after. It refuses a reset that it
cannot order against the strength update, which reads the other registers at
a time that the specification leaves free, and a frame start without its
cycle while such a reset is pending. Twelve model tests cover the offsets
from R1 - 4 to R1 + 4, frames inside the reset, writes before and after it,
and the refusals. Moving either boundary of the rule by one cycle in a
scratch copy failed two of them and one of them. The existing case sets
regenerate byte for byte.

Testbench
=========

The locked testbench can pulse a reset and time a register write against a
held frame, but it cannot place a reset against a frame start. A testbench
of its own, ``tb/cfg_reset_tb.sv``, was written from the interface
specification, and ``tests/gen_reset_cases.py`` writes its cases from the
model. The bench learns the calendar from ``s_axis_tready``, so one file
serves both levels (``DUT_TOP``), and plans each point: the admission cycle
F of the target frame's first pixel, the pin's first low sample, R1 three
``cfg_clk`` edges later (interface specification, Resets), and the write's
effect. It fails a point that is not made exactly as planned, any other
frame start inside the reset, and any read outside its window.

Each point starts from ``rst_n`` with an empty pixel path. A lead frame of
six lines with a large excess in one hue sector sets previous-frame-valid.
The reset follows, with or without a ``FRAME_LINES`` write of 10 whose
``bvalid`` rises 16 clk cycles before the pin's first low sample. The target
frame is sized to the line count that it must sample (6, 10 or 2160), so it
completes only if it sampled that count. The frame after it completes as
well (2160 lines of two pixels): its first lines show the target's update,
and the rest carry an excess whose cut and filtered updates leave different
strengths, which a closing frame's pixels show. ``FRAME_LINES`` is read
before the pin falls and after the reset, and ``STATUS`` and ``STRENGTH[1]``
in each frame, with rvalid two cycles or more after the frame's start, where
every bit is defined, so no bit is masked.

=================  =======  ==========  ==============================  ======
run                pulse    write       points                          pixels
=================  =======  ==========  ==============================  ======
``minimum_write``  4        yes         R1 - F from -4 to +4            86,544
``minimum_alone``  4        no          R1 - F from -4 to +4            86,544
``long_write``     9        yes         R1 - F from -4 to +4            86,544
``long_alone``     9        no          R1 - F from -4 to +4            86,544
``minimum_end``    4        no          Rk - F from -2 to +2            48,080
``long_end``       9        no          Rk - F from -2 to +2            48,080
=================  =======  ==========  ==============================  ======

Pulses are in ``cfg_clk`` cycles; 4 is the minimum. Odd and even offsets put
F in both ``cfg_clk`` phases, since R1 is a ``cfg_clk`` edge.

Result
======

``make reset-frames`` and ``make LEVEL=vence_gmc_e3 reset-frames`` at
66394b0: all six runs pass on both levels, every pixel bit-exact and every
read as the specification gives it, in 8 and 10 s with the runs side by
side. The RTL meets the rule at every point, so nothing is listed in
``tb/pending``. Lines of the part's runs::

    pulse 4, offset 0: pin low at cycles 42192 to 42198 (4 cfg_clk edges), R1 42198, Rk 42204, frame at 42198, R1 - F 0
    pulse 4, offset -6: pin low at cycles 39164 to 39170 (4 cfg_clk edges), R1 39170, Rk 39176, frame at 39176, R1 - F -6, Rk - F 0
    86544 pixels, 63 register reads and 9 points checked in 123218 cycles
    CFG RESET PASS minimum_alone
    reset-frames vence_gmc: 6 runs passed

In the runs without the write, ``STATUS[0]`` in the target frame reads 1 for
R1 - F from +2 to +4 and 0 from +1 down, and the target's update is filtered
or set to the target accordingly. With the write every target frame is a
cut, as the write alone makes it. The end runs show the frame after the
target as a cut where the target started at Rk - 1 or earlier, and not where
the target started at Rk or later.

Seen failing
============

``RESET_SHIFT=N`` writes cases whose model reset is moved by N cycles, and
``RESET_SHIFT_LAST=N`` moves Rk alone. Each failed on the part (exit 2), at
the points where the rule's boundaries lie, and ``RESET_SHIFT=1`` failed the
derivative as well::

    RESET_SHIFT=1       R1 - F -1, Rk - F 5: 2150 mismatches, 2150 of them pixels          (minimum_write)
                        R1 - F 1, Rk - F 7: 130 mismatches, 128 of them pixels             (minimum_alone)
                        R1 - F -6, Rk - F 0: 258 mismatches, 256 of them pixels            (minimum_end)
    RESET_SHIFT=-1      R1 - F 0, Rk - F 6: 131 mismatches, 128 of them pixels             (minimum_write)
                        R1 - F 2, Rk - F 8: 130 mismatches, 128 of them pixels             (minimum_alone)
    RESET_SHIFT_LAST=1  R1 - F -16, Rk - F 0: 258 mismatches, 256 of them pixels           (long_end)
    RESET_SHIFT_LAST=-1 R1 - F -15, Rk - F 1: 258 mismatches, 256 of them pixels           (long_end)
    reset-frames vence_gmc: FAILED: minimum_end long_end

A bench copy that released the target pixel one cycle late failed every
point ("R1 - F made as -5, planned -4"); a missing case file and a 2 s time
limit each failed the target, and a hand-edited case file failed ``make
cases-check``.

Not covered
===========

* The runs are on RTL, with ``m_axis_tready`` high and the smoke run's
  plain-write SRAM stand-ins, since the kit's model ORs a write into an
  unknown word. They are not part of sign-off's bench, so its gate-level
  runs and mutants do not repeat them.
* The points at the outer offsets (R1 - F of -4 and +4, Rk - F of -2 and +2)
  do not move under a one-cycle shift of the rule, only the inner ones do.
* The probe pixels tell strengths apart only in bands; the ``STRENGTH[1]``
  reads give the exact value for sectors 4 to 7, which holds the pixels'
  sector.
* After the target frame the model takes each frame start at the earliest
  cycle that it could have, not the real one; the bench checks that no other
  frame starts near the reset, so that those starts are thousands of cycles
  past Rk.
