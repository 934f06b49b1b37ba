=================================================
area-1: synthesized area by unit and its recovery
=================================================

Release 1.2's netlist holds 9,011.4 um2 of logic in 60,591 cells, 53.1% of the
fixed core at the start with the 6,320.2 um2 of macros. Release 1.0's netlist,
synthesized again at ``bf38dd6`` by ``make synth-area``, holds 8,686.2 um2,
which sized the outline at 52.0%. Keeping 52.0% at one decimal needs the logic
at 8,694 um2 or less. This record measures where the area went and the RTL
changes that took it back. Areas are the cells' LEF areas in the synthesized
netlist, as the floorplan check counts them; slacks are the flow's own at SS,
0.8 ns, with ideal clocks at placement.

Where the area went
===================

``make synth-area`` (``scripts/area_by_unit.py``) counts each cell of the
netlist under its unit, from the instance path that the in-place hierarchy
gives every cell, and under a kind of cell (flops, clock gates, adders for the
full and half adders, majority and XOR cells, selects for the AO and OA cells,
buffers and inverters, and other logic). Multipliers cannot be told apart in
the netlist: their partial products are AND and AO cells and their sums adder
cells. Against release 1.0 the release 1.2 netlist had:

* +179.8 um2 in the compressors, of which 95.6 um2 were flops: the radix-4
  digit selects, the inverse's triple, 3 t_b, the ratio's product and the
  scalings in carry-save form.
* +97.6 um2 in the engines, with 452 more flops: both outcomes of a step
  registered in stage R (416 bits), the rows for each cusp count (108), and
  3 C and 3 dI (116).
* +30.0 um2 in the controller (the excess selected a cycle ahead, 32 flops,
  and the two ``FRAME_LINES`` flops) and +19.5 um2 in the CORDIC.
* 828 more flops in all (13,604 against 12,776).

Because every unit is built in place, synthesis cannot carry a constant or an
unread bit across a unit's ports. Two builds outside the repository, with the
same script but registers free to be joined (118.8 um2 less) or the hierarchy
flattened (209.2 um2 less, of which 89.8 um2 were buffers), pointed at the bits
that are constant, unread or repeated. Those builds only guided the changes
below; the synthesis settings are unchanged.

The script fails on a cell of no kind, a cell in no LEF, a statement it does
not read and a missing netlist. Seen failing once each::

    $ python3 scripts/area_by_unit.py build/vence_gmc/place.v --lef ...
    FAIL  build/vence_gmc/place.v: cell TAPCELL_ASAP7_75t_L has no kind (PHY_EDGE_ROW_0_10_Left_1760)
    $ python3 scripts/area_by_unit.py ... build/vence_gmc/no_such.v
    FAIL  can't read netlist build/vence_gmc/no_such.v: No such file or directory

Changes
=======

Each change was synthesized (``make synth``) and placed at 1.25 GHz
(``make LAYOUT_THREADS=4 place``). The specification lists them by module
(section Area recovery).

=======  ================================================  ===========  ==========  ==========
commit   change                                            logic        placed      placed TNS
                                                           (um2)        WNS (ps)    (ps)
=======  ================================================  ===========  ==========  ==========
1295701  release 1.2                                       9,011.4      -44.5       -7,183
26bbf0a  table banks without the spare bits 63:60          8,962.2      -74.8       -9,867
bbe90c7  compressor on the position t_b / 4, no constant   8,767.5      -39.0       -2,910
         or repeated register bits
1470e62  one focus per lane, engine without repeated bits  8,777.6      -25.7       -1,547
9068313  block difference 25 bits, ``ALPHA`` 16 flops      8,761.5      -48.3       -3,201
e316fdd  plain sum in compressor stage 6                   8,741.4      -67.0       -15,312
=======  ================================================  ===========  ==========  ==========

The placed slack moves by 20 to 40 ps from one netlist to the next, mostly on
paths that a change does not touch. After ``26bbf0a`` the unchanged CORDIC
placed 20 ps worse, and after ``e316fdd`` the worst paths were the engine's
count rows and stage A, the CORDIC's stage 3 and the compressor's knee
correction, while stage 6, the only logic changed, kept its slack. Synthesis
also moves the area of units that a change leaves alone by up to 30 um2: the
focus change removed 96 flops and eight clock gates, yet the engines came out
32 um2 larger. The engine's register trims alone (before the focus change)
placed at -176.5 ps, because synthesis had strung the stall's inverter chain
through cells of three lanes and the dispatcher, so that it ran east, west and
east again (``u_egress.stall_q`` to ``u_ingress.s_axis_tready``, 22 levels).
That netlist was not kept; the next one had the stall at its usual slack.

Since placement alone does not judge a change well, the last netlist was also
taken through the clock tree, routing and the ECO at 1.25 GHz
(``make LAYOUT_THREADS=4 eco``)::

    cts.log:   worst slack max -90.07
    route.log: worst slack max 8.24
    eco.log:   ECO round 2: setup 9.1 ps, hold 11.8 ps

Release 1.2 closed the same stages at -55.5, +8.9 and +8.6 ps. The new
layout has 43 SLVT cells (74 in release 1.2), no router violations and a
design area of 17,515 um2 after the ECO.

Area by unit and kind
=====================

From ``make synth-area`` and ``make synth-area AREA_REFERENCE=1.2`` on
``e316fdd``, in um2, four lanes together:

=========================  =========  =========  =========  =============
unit                       1.0        1.2        1.3        1.3 less 1.2
=========================  =========  =========  =========  =============
``u_lane[*].u_engine``     3,936.5    4,034.1    4,011.8    -22.3
``u_lane[*].u_compress``   1,887.2    2,067.0    1,874.1    -192.9
``u_lane[*].u_bank_even``  208.5      208.4      199.5      -8.9
``u_lane[*].u_bank_odd``   208.4      208.4      199.4      -9.0
``u_stats``                826.6      824.3      811.1      -13.2
``u_control``              576.1      606.1      596.2      -9.9
``u_cordic``               502.6      522.1      518.9      -3.2
``u_regs``                 222.1      223.2      212.9      -10.3
``u_merge``                121.9      121.9      121.9      0.0
``u_dispatch``             108.9      108.9      108.9      0.0
``u_ingress``              51.1       50.9       51.0       +0.1
``u_egress``               32.4       32.3       32.3       0.0
``u_clocks``, top          3.8        3.8        3.4        -0.4
total                      8,686.2    9,011.4    8,741.4    -270.0
=========================  =========  =========  =========  =============

=============  =========  =========  =========  =============
kind           1.0        1.2        1.3        1.3 less 1.2
=============  =========  =========  =========  =============
flops          3,727.6    3,968.4    3,872.7    -95.7
clock gates    68.2       68.2       67.2       -1.0
adders         1,281.7    1,292.8    1,265.0    -27.8
selects        2,147.4    2,322.9    2,254.2    -68.7
buffers        684.1      668.0      655.8      -12.2
other          777.2      691.2      626.5      -64.7
=============  =========  =========  =========  =============

The netlist has 13,277 flops (327 fewer than release 1.2): 188 in the
compressors, 64 in the banks, 52 in the engines, 16 in the register file and 7
in the controller.

Result and checks
=================

The logic is 8,741.4 um2, 52.2% of the fixed core at the start, so the target
of 8,694 um2 (52.0%) is missed by 47.4 um2. The compressors are now below
release 1.0. What remains above it is in the engines (+75.3 um2, mostly the
registered step outcomes and cusp rows), the controller (+20.1 um2) and the
CORDIC (+16.3 um2), where none of the three kinds of change found more.

``make verify`` on ``e316fdd`` passed lock, design, bench (16 of 16),
coverage (lines 99.7%, branches 99.0%) and mutants (27 of 30 and 19 of 20
caught by the design's own bench). The one survivor, ``side_valid`` of a table
bank stuck at 1, is the same one that release 1.2's sign-off run left, so no
new test was needed. ``make equivalence`` proved the placed netlist of
``e316fdd`` equal to the RTL (EQUIVALENT, exit 0). The compressor was also run
against the reference model in a copy of the arithmetic unit bench with the
position in place of t_b: every strength against every t_b from 4 to 636 in
steps of 4, 242,195 pixels, no mismatch.

Not run: sign-off of a layout from these sources (slack, electrical, IR, DRC,
LVS, frozen pins), the hold stages of shift and capture, the final layout and
its power. The unit benches under ``tb/unit`` are not run by CI or sign-off and
were not changed: the arithmetic bench's compressor run still sets ``boundary_t``
and no longer builds, and the engine and statistics benches connect the old
port widths.
