=========================================
area-2: second RTL area recovery
=========================================

Run ``area-1`` left the synthesized logic at 8,741.4 um2, 52.2% of the fixed
core at the start, against the 8,694 um2 that keeps 52.0% at one decimal.
Synthesis moves the area of untouched units by up to about 30 um2 from one
netlist to the next, so we aimed at 8,660 um2 or less. What was still above
release 1.0 sat in the engines (+75.3 um2), the controller (+20.1 um2) and the
CORDIC (+16.3 um2). This run takes the logic to 8,567.7 um2 (51.6%) with three
RTL changes, all in the engines and the CORDIC. Areas are the cells' LEF areas
in the synthesized netlist, from ``make synth-area``. Slacks are the flow's
own at SS and 0.8 ns, with ideal clocks at placement.

Changes
=======

Every change keeps the cycles at the ports and the arithmetic, and is one of
the three kinds that release 1.3 allows (specification, section Area recovery).

**Stage R of the engine.** The 1.25 GHz rework (``1c484b3``) formed both
outcomes of a halving step and the first-pass row of every cusp count in stage
Q, and gave each its own register in stage R beside ``r_data``. A slot in
stage R is in either a cusp pass or a halving pass, and ``r_data`` already
holds either pass's sums in one register, so it now also holds the step
outcomes in a halving pass and the count rows in a cusp pass. The logic
that formed them a stage early stays where it was, so this removes only
registers that served the grade. In a halving pass the triangle tests read
step data, so the count rows are masked with the pass, off the tests, which
stay the long path. The two step rows keep their own six flops, which are zero
in a cusp pass, so the next row is still an OR of two rows. The engines lose
192 flops. A first version put the mask on the tests' outcome instead, and its
engines came out 59.4 um2 larger, as synthesis rebuilt the tests around it.

**Widths in the CORDIC** (register bits that are constant or repeated). x
never goes negative and stays below 2^16, and \|y\| shrinks with every
rotation. Over all 2^24 inputs y needs these signed bits:

==============  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====  ====
rotation        0      1      2     3     4     5     6     7     8     9     10
==============  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====  ====
largest \|y\|   16384  16384  8192  3953  2182  1153  594   297   149   75    39
bits            15     15     14    13    13    12    11    10    9     8     7
==============  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The y register of stages 1 to 5 keeps 15, 13, 12, 10 and 8 bits, x keeps 16,
and every sign of y is read from the top bit of its value's width, so the sums
above it are no longer formed. The table came from a sweep of the rotations
over every input in a short script that is not kept. The unit bench's own
sweep of all 2^24 inputs passes on the new RTL, and with one bit fewer after
rotation 9 it reported 422 mismatches::

    cordic: 16777216 vectors, 16777216 checked, 0 mismatches
    cordic: 232889 vectors, 232889 checked, 422 mismatches     (8 bits -> 7 after rotation 9)

The angle register z has no such bits. Its bit 16 is never read, and
synthesis already left it out. Stage 6 keeps all 16 bits of z, three more than
release 1.0, because the grade moved the last rotation into the output stage's
constants.

**Sign of y in the CORDIC** (a decision registered twice). Each stage held the
sign of y three times: as the top bit of its y register and in two copies that
split its fanout between the x and the y, z selects of the next stage. The
next stage now selects on the y register's top bit. Without the copies,
synthesis also keeps the selects in fewer cells, and the CORDIC came out
32.8 um2 smaller, of which 2.9 um2 are the ten flops.

=======  ================================================  ===========  ==========  ==========
commit   change                                            logic        placed      placed TNS
                                                           (um2)        WNS (ps)    (ps)
=======  ================================================  ===========  ==========  ==========
60092f9  run ``area-1``                                    8,741.4      -67.0       -15,312
853e910  engine stage R shares one register                8,669.7      -81.1       -12,180
8ee8d77  CORDIC widths                                     8,600.1      -40.0       -3,140
afc9395  CORDIC sign of y once                             8,567.7      -40.3       -3,741
=======  ================================================  ===========  ==========  ==========

Placement again moved paths that a change does not touch by tens of
picoseconds. The engine netlist of ``853e910`` is the same cell for cell in
``8ee8d77``, yet stage R to the bank address placed at -81.0 ps beside the old
CORDIC and at -14.7 ps beside the new one (-59.5 ps in ``area-1``'s netlist).
We judged each change by its own stages, taking the worst endpoint of each
register in the four netlists:

=======================================  ==========  ==========  ==========  ==========
endpoint                                 60092f9     853e910     8ee8d77     afc9395
=======================================  ==========  ==========  ==========  ==========
engine stage R, sums of either pass      -58.3       -81.1       -38.0       -40.3
engine stage R, count rows and steps     -67.0       -66.5       -30.3       -38.3
engine stage R to A (bank address)       -59.5       -81.0       -14.7       -28.7
CORDIC, worst stage                      -67.0       -67.7       -40.0       -37.3
=======================================  ==========  ==========  ==========  ==========

The count rows and steps are ``count_row_r``, ``step_forward_r`` and
``step_back_r`` in ``60092f9``, and from ``853e910`` on the bits of ``r_data``
above the cusp sums with the two step rows. The stall from
``u_egress.stall_q`` placed at +49.3 ps on ``afc9395`` (+92.2 ps on
``60092f9``) and at +97.2 ps into the ingress at the far west end, so the
inverter chain that one netlist of run ``area-1`` strung through three lanes
did not come back.

Leads left alone
================

* The engine's two bank-select flags of stage P are the pass and the hue's
  parity, which ``slot_p`` also holds. Formed from ``slot_p`` instead, the
  engines came out 3.7 um2 larger, and those flags gate the bank's read data
  on stage P's longest paths, so they stay.
* The controller's copy of the excess of the sector issued next serves only
  the 1.25 GHz grade. Without it the controller was 4.6 um2 smaller, but the
  path from ``issue_count`` to ``target_strength`` placed at -12.6 ps, where
  it has +108 ps with the copy, so the grade still needs it.
* The odd bank's row register repeats the even row in a halving pass but is
  its complement in a cusp pass, so it is not a repeated decision. 3 C and
  3 dI of stage P serve the grade's timing on stage P, whose paths still place
  among the engine's worst with them (-35.4 ps on ``8ee8d77``). The
  controller's two ``FRAME_LINES`` flops carry function.

The first two were tried in copies of the tree outside the repository, each
synthesized and placed like the changes above, and neither was committed. The
last were judged from the RTL and the register list alone.

Layout at 1.25 GHz
==================

The netlist of ``afc9395`` went through the clock tree, routing and the ECO
at 1.25 GHz (``make LAYOUT_THREADS=4 eco``)::

    cts.log:   worst slack max -66.37
    route.log: worst slack max 8.18
    eco.log:   ECO round 2: setup 6.5 ps, hold 11.6 ps
    eco.log:   SLVT back to LVT: 93 of 94 cells
    eco.log:   worst slack max 5.09
    eco.log:   worst slack min 11.62

Run ``area-1`` closed the same stages at -90.1, +8.2 and +9.1 ps with 43 SLVT
cells. The layout keeps one SLVT cell, has 1,651 hold cells (1,603 of them
the kit's delay cells), no global route overflow after its extra iterations,
no router violations, and a design area of 16,906 um2 after the ECO (17,515
in ``area-1``).

Area by unit and kind
=====================

From ``make synth-area`` on ``afc9395``, in um2, four lanes together, with
run ``area-1``'s column for ``e316fdd``:

=========================  =========  =========  =========  =============
unit                       1.0        area-1     area-2     area-2 less
                                                            area-1
=========================  =========  =========  =========  =============
``u_lane[*].u_engine``     3,936.5    4,011.8    3,941.3    -70.5
``u_lane[*].u_compress``   1,887.2    1,874.1    1,867.9    -6.2
``u_lane[*].u_bank_even``  208.5      199.5      199.4      -0.1
``u_lane[*].u_bank_odd``   208.4      199.4      199.5      +0.1
``u_stats``                826.6      811.1      811.0      -0.1
``u_control``              576.1      596.2      597.1      +0.9
``u_cordic``               502.6      518.9      421.2      -97.7
``u_regs``                 222.1      212.9      212.6      -0.3
``u_merge``                121.9      121.9      121.9      0.0
``u_dispatch``             108.9      108.9      109.1      +0.2
``u_ingress``              51.1       51.0       51.0       0.0
``u_egress``               32.4       32.3       32.3       0.0
``u_clocks``, top          3.8        3.4        3.3        -0.1
total                      8,686.2    8,741.4    8,567.7    -173.7
=========================  =========  =========  =========  =============

=============  =========  =========  =========  =============
kind           1.0        area-1     area-2     area-2 less
                                                area-1
=============  =========  =========  =========  =============
flops          3,727.6    3,872.7    3,804.4    -68.3
clock gates    68.2       67.2       67.2       0.0
adders         1,281.7    1,265.0    1,237.1    -27.9
selects        2,147.4    2,254.2    2,213.8    -40.4
buffers        684.1      655.8      645.1      -10.7
other          777.2      626.5      600.1      -26.4
=============  =========  =========  =========  =============

The netlist has 13,042 flops, 235 fewer than run ``area-1``'s: 192 in the
engines and 43 in the CORDIC, which now has 29 fewer than in release 1.0. The
compressors, the controller and the other units were not changed, and their
figures moved by synthesis alone. The engines are 4.8 um2 above release 1.0,
and the controller 21.1 um2 with the excess copy's 32 flops and their
selects. The CORDIC is 81.4 um2 below it.

Result and checks
=================

The logic is 8,567.7 um2. ``make check-floorplan`` on the placed netlist of
``afc9395`` reads::

    PASS  starting utilization 52%     51.6% (14887.9 um2 of cells and macros); the outline was sized at 52.0% on the release 1.0 netlist
    FAIL  16 chains, scan_in to scan_out chain 13 pin scan_out[13] at x 348.9, flops from 307.6 to 332.0

The chain check fails in the same way on run ``area-1``'s netlist (chain 13's
flops from 302.2 to 321.4 um), where the utilization failed as well at 52.2%.
The pins stand where release 1.1 placed them, and chain 13's flops now end
more than 10 um west of its output pin. That failure is not mended here.

``make verify`` on ``afc9395`` passed lock, design, bench (16 of 16),
coverage (lines 99.7%, branches 99.0%) and mutants (27 of 30 and 19 of 20
caught by the design's own bench). The one survivor is again ``side_valid`` of
a table bank stuck at 1, which release 1.2's sign-off run left too, so no new
test was needed. The first mutant drawn was the new count-row mask inverted,
which the bench caught, and with the mask taken out the bench failed 11 of its
16 runs. ``make equivalence`` proved the placed
netlist of ``afc9395`` equal to the RTL (EQUIVALENT, exit 0). Each commit's
RTL passed the bench's 16 runs before it was committed.

Not run: sign-off of a layout from these sources (slack, electrical, IR, DRC,
LVS, frozen pins), the hold stages of shift and capture, the final layout and
its power, and a layout at 8 threads. The engine's unit bench under
``tb/unit`` still connects the old port widths and was not run.
