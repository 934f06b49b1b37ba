=====================================================================
first-frame-1: the first frame after rst_n, its mend and new layouts
=====================================================================

Following the integration notes' programming sequence (release both resets,
set ``FRAME_LINES``, ``FOCUS`` and the filter, load the table, start the
video), the first frame after every power-up was compressed toward the wrong
focus at the wrong strength. With ``FRAME_LINES`` 1, ``FOCUS`` 700,
``STRENGTH_INIT`` 20 and a table whose cusp rows hold {2048, 400, 400, 400,
400} and every other row {400, 400, 400, 400, 400}, ``STRENGTH[0]`` read
0x80808080 and the pixel 0x050A58800 left as 0x2D6993800, the result for
``FOCUS`` 2048 and strength 128. The model, with ``FOCUS`` 700 and strength
20, gives 0x190923800 and 0x14141414.

Cause. ``gmc_control`` loaded ``focus_sampled`` and every sector's next and
active strength while reset was asserted, left reset in WINDOW with
``set_changed`` set and sent that set with ACTIVATE at once. Nothing read
the two registers again before the first frame's update, and a later COMMIT
sent ACTIVATE alone. The reference model did the same, sampling both
registers in ``Block.reset()``, so the case sets agreed with the RTL.

Mend
====

Until the first frame after reset starts (``first_pending``), a registered
compare of ``FOCUS`` with ``focus_sampled`` and of ``STRENGTH_INIT`` with
sector 0's next strength (``stale``) raises the ingress's hold request, as a
table request does; the ingress holds only while no frame has started and no
pixel waits in it. The controller then drains, and the broadcast that
follows samples both registers again and sends the whole set. The model
follows both registers, a configuration reset included, until its first
frame starts. A scratch bench on the RTL (not committed) swept the write
against the first pixel at three calendar phases: a pixel accepted three
cycles or less after the write takes effect gets the old set, and from four
cycles on the ingress holds and the new set is used. ``STRENGTH`` changes 24
edges after the write, and the hold lasts from four to 30 cycles after it.

Review
======

A reviewer with the requirements, the specification and the change worked
its cases in simulation of the RTL and found two faults and one wrong
figure (review table, rows G2 to G4):

* A change that lands while the set is being sent, with the first pixel
  waiting at the hold, raised the hold request only after the release, in
  the cycle in which the ingress lets the waiting pixel in. The frame took
  the old set in 20 of 25 calendar positions (15 of 25 at three engines).
* A configuration reset with a window open closes the window at R1 - 1, one
  edge before the registers return to their reset values, so the broadcast
  carried the values written before the reset, and the first fault let the
  waiting pixel through.
* The 25-cycle figure for reading back ``STRENGTH`` holds only for a write
  made while no set is being sent.

Fix: at the end of the settle count a change found since the sampling sends
the set again instead of releasing the frame. A second write swept from 0 to
30 cycles after a first one gave ``STRENGTH`` changes from 21 to 39 edges
after it, so the interface specification gives 42 cycles for a read that
must see the new value, and a hold of up to about 50 cycles.

Tests
=====

The locked testbench runs twelve cases already, its limit, so the checks
went into its ``regs`` run (``tests/gen_cases.py``), which runs at RTL, on
both netlists in sign-off's gate-level check and in the mutants of both
levels:

* the programming sequence above, with ``STRENGTH[0]`` read against
  0x14141414 and the pixel against 0x190923800, then a second frame whose
  update shows;
* ``rst_n`` again with a random table, ``STATUS[2]`` read during the hold,
  and ``STRENGTH_INIT`` written in an open window;
* a configuration reset before the first frame (2048 and 128);
* a write that lands while the set is sent again, with the first pixel
  waiting, and a configuration reset with a window open and the pixel
  waiting, each at four calendar positions;
* ``FOCUS`` and ``STRENGTH_INIT`` written three and two cycles before the
  first pixel's acceptance by the bench's timed write, which the frame must
  not take; ``FOCUS`` is then taken at the update.

The generator checks that every frame's pixels tell the set of the rule from
the other one. The bench cannot time a write exactly four cycles before the
acceptance, because the hold that such a write causes moves the acceptance,
and the bench fails a timed write that is not made as planned; so the side
that is taken is shown by writes well before the frame, not at the edge.

Runs of ``+test=regs`` in the simulator:

====================================  ===============================================================
RTL                                   result, both levels
====================================  ===============================================================
release 1.4.2                         ``BENCH FAIL read 0x0c0: expected 0x37373737 (mask 0xffffffff),
                                      got 0x80808080 (cycle 1528, test regs)``
first mend, without the settle fix    ``BENCH FAIL pixel 545`` (the write in the resend, both levels);
                                      with those points left out, ``BENCH FAIL pixel 481`` (part) and
                                      ``pixel 577`` (derivative), the reset in a window
mend                                  ``1121 pixels and 967 register reads checked``, ``BENCH PASS``
====================================  ===============================================================

The case that the regs run grew from, run alone on release 1.4.2's RTL, gave
``BENCH FAIL read 0x0c0: expected 0x14141414 (mask 0xffffffff), got
0x80808080`` and, with its reads masked, ``BENCH FAIL pixel 0: expected
0x3190923800, got 0x32d6993800``. With the mend, sign-off's lock, design,
bench, coverage and mutants passed on both levels (coverage 99.8% of lines
and 99.5% of branches, mutants 27 of 30 and 19 of 20, the side_valid
survivor as before); workload, stalls and gapped give the figures of
release 1.4.2 (0.7964, 1.0482, 0.7998 for the part; 0.5981, 1.105, 0.5997
for the derivative) and the latency stays 45.

The regenerated case sets change the first frame of workload, frames,
reset_clk, cfg_clock and short_lines, which write ``FOCUS`` after the
resets, and the regs run; the others regenerate byte for byte.

Layout
======

Both levels were laid out anew from synthesis at 8 layout threads, nothing
in the flow tuned. The derivative's first run stopped in the clock tree
stage::

    Error: cts.tcl, 199 no scan input or output behind u_regs._0202_

Placement repair had taken the scan link from ``u_regs.frame_lines[1]``
behind the synthesized logic inverter ``u_ingress._365_`` (CKINVDCx20), a
buffer and an inverter, and the reordering's walk passed only BUF and INV
cells. It now passes CKINV cells too, as ``scripts/scan_chains.py`` already
did; on the first mend's netlist the part's clock tree stage gave the same
database byte for byte with the change.

=======================================  ======================  ======================
figure                                   ``vence_gmc``           ``vence_gmc_e3``
=======================================  ======================  ======================
cells, flops after synthesis             57,123, 13,050          46,937, 10,804
flow, setup after the ECO stage          +8.2 ps (1.25 GHz)      +28.4 ps (1.125 GHz)
flow, hold after the ECO stage           +11.5 ps                +11.7 ps
sign-off slack, setup SS / hold FF       +14.5 / +10.4 ps        +33.4 / +10.7 ps
                                         (``vence_gmc_fast``)
=======================================  ======================  ======================

The sign-off rows come from ``signoff run --only slack,electrical`` on each
layout (both passed); the full sign-off of both is run ``signoff-15``.
