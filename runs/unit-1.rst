============================
unit-1: unit benches revived
============================

The unit benches in ``tb/unit`` test one unit at a time against the reference
model, with stall and gap patterns that are hard to reach from the block's
ports. Each writes its vectors from the model, runs in the simulator and
judges every result.

=================  ===========================================  ==========================================
target             unit and stimulus                            checked
=================  ===========================================  ==========================================
``unit-cordic``    ``gmc_cordic``: corner codes, both axes and  hue, chroma and the carried pixel fields,
                   diagonals, 200,000 random (Ct, Cp)           latency 7 advancing cycles, reset in flight
``unit-compress``  ``gmc_compress``: every strength against     I', Ct', Cp', excess, latency 6, shadow
                   every t_b, neutral and extreme pixels, 40    and table words in traffic that must not
                   random parameter sets                        reach the active set
``unit-engine``    ``gmc_engine`` with both banks: three        t_b and fields, latency 26, single stalls
                   tables, twelve phases of focus and stall     in each of the five loop phases, unknown
                   pattern, 2,000 pixels each                   controls, the lane's broadcast copy and its
                                                                active focus
``unit-stats``     ``gmc_stats`` and ``gmc_control`` behind     excess, block difference, filter mode and
                   stand-ins of the ingress and the register    new strengths at every frame boundary,
                   file: 31 frames, cut, still and motion,      broadcast words, readback, table rows on
                   windows, resets                              the bus and the SLVERR of a stray row
``unit-top``       ``vence_gmc`` with plain-write macro         every output pixel, latency 45 through the
                   stand-ins: five frames of 64-pixel lines,    first frame, registers, window and readback
                   25% ready low                                of the last frame's results
=================  ===========================================  ==========================================

Cause
=====

Releases 1.1 and 1.3 changed the units' ports, and the benches were not
carried along. The compressor takes the position t_b / 4 instead of t_b, and
the engine's active focus instead of its own copy. The engine's banks carry
60 bits and the engine drives the active focus. The controller has the
lines-written flag (``frame_lines_write`` in, ``predecessor_lost`` out to the
statistics unit) and ``config_changed``, which clocks its copy of the table
row, and the block difference is 25 bits. Nothing ran the benches, and their
own scripts called a simulator directly. Run from ``main`` at ``ff50a7f`` with
those scripts, which built each bench two-state:

::

    %Error: tb/unit/arith/tb_compress.sv:81:26: Assignment pattern key 'boundary_t' not found as member
    %Error: engine_tb.sv:193:26: Member 'boundary_t' not found in structure
    boundary 3 (complete): prev_valid 1, expected 0
    boundary 9 (complete): FRAME_DIFF 0, expected 39480
    FAIL: 30 mismatches

The statistics bench had built with the three new ports open, so no
``FRAME_LINES`` write made a scene cut. Its script also expected the block
difference as ``FRAME_DIFF`` where the frame has no valid predecessor, which
reads 0.

Fix
===

Each bench now takes the current ports, and what it checks is unchanged
except where the specification moved. The compressor bench loads the active
focus at the ACTIVATE edge, as the engine does, and sweeps t_b over its
reachable values, 4 to 636 in steps of 4. The engine bench compares the
position times four with the model's t_b and checks the active focus after
each activation. The statistics bench's register stand-in raises the
``FRAME_LINES`` decode for the ``cfg_clk`` cycle before the value changes and
admits no pixel until four cycles after it, drives ``config_changed`` after
every change of the table row, and returns every register to its reset value
at a configuration reset, which the model mirrors with its own configuration
reset. The frame after that reset keeps the reset line count of 2160. With
``FRAME_LINES`` written again there, a controller that ignored the
configuration reset had passed.

The scripts now write vectors and judge logs only. ``make unit`` runs the five
benches through the simulator include, each to its end, and fails if any
fails, cannot find a source or model, or runs past 300 s. CI runs it after the
model tests.

=================  ===================================  ======================================================  ======
bench              before (``ff50a7f``, old scripts)    after (``make unit``, four-state)                       time
=================  ===================================  ======================================================  ======
``unit-cordic``    passed, 232,889 vectors              passed, 232,889 vectors, 0 mismatches                   4 s
``unit-compress``  build failed (``boundary_t``)        passed, 57 sets, 120,851 pixels, 0 mismatches           4 s
``unit-engine``    build failed (``boundary_t``)        passed, 24,000 pixels, 27,419 stalled cycles, 0         4 s
                                                        mismatches
``unit-stats``     30 mismatches, 13 cuts in the model  passed, 2 resets, 29 complete and 2 cut-short frames,   20 s
                                                        D on 27, 14 cut, 10 still, 5 motion, 6 rows and 1
                                                        refused
``unit-top``       passed                               passed, 1,124 pixels, 571 stalled cycles, latency 45    1 s
                                                        on 256
=================  ===================================  ======================================================  ======

The five take 32 to 36 s with the vector scripts, and passed at seeds 1, 2
and 3. The two long runs are targets of their own, outside ``make unit``:

* ``make unit-cordic-sweep``: all 16,777,216 (Ct, Cp), 0 mismatches, 117 s.
  The CORDIC's register widths rest on this run.
* ``make unit-stats-long``: two frames of 2100 lines of 2048 pixels whose
  excess sums pass 2^32, 31 complete frames, passed in 95 s.

Seen failing
============

``make unit UNIT_WRONG=100`` makes the expected result of vector 100 wrong in
each bench (boundary 100 modulo their count in the statistics bench). Every
bench failed, and the target printed ``unit: 0 passed, 5 failed``::

    MISMATCH ct 4094 cp 1: hue 3584 chroma 2894, expected 3585 2894, latency 7
    MISMATCH I 592 sector 4: got 761777790 excess 767, expected 761776790 excess 767, latency 6
    ERROR: pixel 100: I 4095 hue 3202 chroma 2043: t_b 116, expected 112
    boundary 1 (complete): active strengths [0, 0, 0, 255, ...], expected [1, 0, 0, 255, ...]
    FAIL pixel 100: got 0x096474f6ca, expected 0x096474f6cb (input 0x096474f6ca)

``make unit-cordic-sweep UNIT_WRONG=8388613`` failed on (2048, 5). A missing
cell model (``UNIT_KIT`` pointed elsewhere), a simulator command that fails
and a 1 s time limit each failed the target.

Changes to scratch copies of the RTL, outside the repository, were run
through the benches by hand:

=============================================================  ===================  ======================
change                                                         bench                result
=============================================================  ===================  ======================
CORDIC: sign of y after rotation 10 read one bit lower         ``unit-cordic``      caught
CORDIC: gain constant 19899                                    ``unit-cordic``      caught
compressor: reciprocal saturating at 1022                      ``unit-compress``    14,234 mismatches
compressor: active strength loaded from the bus, not the       ``unit-compress``    22,267 mismatches
shadow
compressor: INV rounded from 8191 + w                          ``unit-compress``    passes, equal for
                                                                                    w = 1..127
compressor: excess from x above 257                            ``unit-compress``    passes, x = 257 needs
                                                                                    t_b = 255
table bank: read-data register never reloaded from the side    ``unit-engine``      3,802 mismatches
register
controller: table row copy not clocked by ``config_changed``   ``unit-stats``       wrong rows on the bus
controller: lines-written flag not set by the configuration    ``unit-stats``       4 mismatches
reset
statistics: excess full flags never set                        ``unit-stats-long``  8 mismatches
=============================================================  ===================  ======================

Not checked
===========

* The saturation of the excess sums and the full CORDIC sweep are run by
  hand only, so CI would miss a fault of either.
* The compressor bench drives the active focus itself, and the statistics
  bench stands in for the ingress and the register file. The focus between
  engine and compressor, the exact cycle of a ``FRAME_LINES`` write against a
  frame start, and the register file's own decode and ``config_changed``
  timing are checked by the top-level testbench and ``unit-top`` only.
* The table banks and statistics banks are behavioural: the engine bench
  clears the kit's model before each table, since its write ORs into the old
  word, and the statistics and smoke benches use plain-write stand-ins.
* ``unit-top`` is one seed of 1,124 pixels. The locked top-level testbench
  stays the referee.
