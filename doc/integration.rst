=================
Integration notes
=================

VENCE-GMC is delivered as a hardened block for one channel of the converter.
The chip carries four copies along the channels, each between its channel's
tone mapper (north) and the next channel's converter (south). This page is
what the chip top needs to place, connect, time, supply, test and program one
copy. Figures come from run ``signoff-15`` (``make signoff`` from a clean
build) unless a row names another run, and the run records are in ``runs/``.

Release 1.5
===========

Release 1.5 changes what the first frame after ``rst_n`` uses: ``FOCUS`` and
``STRENGTH_INIT`` as the host set them before the video, where release 1.4.2
used the values that the registers held while ``rst_n`` was asserted. A write
of either before the first frame holds ``s_axis_tready`` low for about 26
cycles while the block sends the set to its lanes again (interface
specification, section Registers). Nothing else changes at the pins, in the
register map or in the cycles of later frames, and the programming sequence
below stays as it is.

Both parts are laid out anew, in the same outlines and with the same pins,
pin shapes and pin order (sign-off compared the part with release 1.1's), so
a top keeps its floorplan and its routing to the pins. Every view is new and
replaces release 1.4.2's: GDS, LEF, netlist, SPEF, Liberty, SDC and the scan
description, whose chains are ordered anew, so a test program must be
regenerated. The SRAM budgets (section Memories) changed with the layouts.

Three-engine derivative (release 1.4)
=====================================

Release 1.4 adds ``vence_gmc_e3``, a derivative with three engine lanes for
chips whose channels carry 4K60 and no more. The rest of this page describes
the four-engine part ``vence_gmc``. A chip can carry both parts, since each has its own
cell name in every view.

=========================  ===============================  ==================================
item                       ``vence_gmc``                    ``vence_gmc_e3``
=========================  ===============================  ==================================
engine lanes               4                                3
throughput                 0.8 pixels per cycle             0.6 pixels per cycle, 675 Mpixel/s
                                                            at 1.125 GHz against 594 MHz
grades                     1.125 GHz and 1.25 GHz           1.125 GHz only
latency, no stall          45 cycles                        45 cycles
``ID`` register            0x474D4331                       0x474D4333
die                        383.184 x 80.46 um               343.872 x 71.82 um
ports, edges, pin order    as release 1.1                   the same ports on the same edges,
                                                            in the same order along each edge
                                                            but the scan pins; other places
flops, scan chains         13,050 in 16 chains              10,804 in 16 chains
power at the workload, TT  73.1 mW at 1.125 GHz (estimate)  57.5 mW (estimate)
=========================  ===============================  ==================================

Everything else is as for the part at 1.125 GHz: the register map and
programming sequence, the resets and their lengths, the port budgets, the
modes and the supply pins on M8 and M9. The video stream holds
``s_axis_tready`` low in ten calendar positions of every 25 instead of five,
so a source must not assume the part's rate.

The views are made by ``make LEVEL=vence_gmc_e3 handoff`` into
``build/vence_gmc_e3/handoff/``, with the same files as the part's (section
Hand-off views) under the name ``vence_gmc_e3``: GDS, LEF, netlist, SPEF,
Liberty at SS, TT and FF (``vence_gmc_e3_ss.lib`` and so on), the
functional, shift and capture constraints, the pin order, the scan
description and the crossing slacks. The LEF macro, the GDS top cell and the
Liberty cell are all named ``vence_gmc_e3``. The pins stand at other places
than the part's, since the die is shorter and lower, so the top takes them
from ``vence_gmc_e3_pins.txt`` and the LEF. The clock insertion at the port
registers is 269.6 ps for ``clk`` and 271.2 ps for ``cfg_clk`` at SS.

Between the clocks, the derivative allows ``cfg_clk`` to arrive up to
28.3 ps early and up to 51.4 ps late against ``clk`` at the pins, from its
crossing hold slacks at FF (``cfg_clk`` to ``clk`` 28.3 ps, ``clk`` to
``cfg_clk`` 51.4 ps), and its setup slacks at SS are 110.2 ps and 218.3 ps.
Its chains hold 292 flops (the configuration domain) and 372 to 768 flops
each, and are described in ``vence_gmc_e3_scan.txt`` in the part's format.

Release 1.3
===========

Release 1.3 is a new layout of release 1.2's function at both grades, with
less area and power: the logic is smaller, the hold cells are fewer and
smaller, and registers that load rarely are clocked through gates. Every
pixel and register access happens at the same cycle at the pins as in
releases 1.1 and 1.2, so latency (45 cycles), programming and firmware stay
as they are. Nothing changes at the pins: sign-off compared the layout with
release 1.1's ports, pin shapes, pin order and outline. The LEF abstract has
the same pins and the same obstructions on M1 to M9 as release 1.2's; it no
longer lists the SLVT implant layers, since the layout has no SLVT cell.
The GDS, netlist, SPEF, Liberty views, SDC and scan description are new and
replace release 1.2's.

What the top must take in is new timing. The Liberty views of each grade
give other arcs, since the banks now take their clock ahead of their
registers and the repaired paths carry delay cells. The block keeps 10.6 ps
of hold at FF in every mode (at least 6 ps is its target), so a top that
times the block flat and reads it 4 to 6 ps worse still meets hold. The skew
budget between the two clocks is 3.1 ps tighter on the early side (section
Clocks). The scan chains are ordered anew, by clock, and the longest holds
851 flops (section Test). The power at the workload is
lower (section Supply).

Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function, signed off at two
clock grades: ``clk`` at 1.125 GHz with ``cfg_clk`` at 562.5 MHz, and ``clk``
at 1.25 GHz with ``cfg_clk`` at 625 MHz. The chip picks the grade by its
clock alone. Every pixel and register access happens at the same cycle at
the pins as in release 1.1, so the latency (45 cycles), the programming
sequence and the firmware stay as they are.

The block's abstract is release 1.1's. Sign-off compared the new layout with
release 1.1's (its ``frozen`` check on ports, pin shapes, pin order and
outline), so a top built for 1.1 keeps its floorplan, its routing to the pins
and its pin constraints. The GDS, netlist, SPEF, Liberty, SDC and scan
description are new and replace 1.1's. What the top must change is its
timing setup: it reads the Liberty views and the functional SDC of the grade
it runs (``vence_gmc_*`` for 1.125 GHz, ``vence_gmc_fast_*`` for 1.25 GHz),
and its skew budget between the two clocks (section Clocks). The scan chains
are longer than in 1.1, and the two flops of the 1.1 change are now in a
chain (section Test).

Release 1.1 changed the register behaviour only: every write to
``FRAME_LINES``, and a reset of the configuration domain, makes the next frame
a scene cut (interface specification, section Registers).

Hand-off views
==============

``make handoff`` writes every view from the final database into
``build/vence_gmc/handoff/``, and fails when one of them is missing or empty.
``make signoff`` runs it as part of the clean rebuild. The views that depend
on the clock come once per grade, named ``vence_gmc`` (1.125 GHz) and
``vence_gmc_fast`` (1.25 GHz); the rest serve both.

==================================  ==============================================================
file                                content
==================================  ==============================================================
``vence_gmc.gds``                   GDS with the standard cells' layout; the ten SRAM macros are
                                    empty references, since the kit ships no layout for them,
                                    and the chip's GDS merge fills them
``vence_gmc.lef``                   LEF abstract with pins and obstructions
``GRADE_ss.lib``,                   one Liberty timing view per grade and corner, each written
``GRADE_tt.lib``,                   in a session of its own, from the grade's constraints without
``GRADE_ff.lib``                    the port driving cell, with the parasitics read first
``vence_gmc.v``                     the routed netlist, with scan and the spare cells
``vence_gmc.spef``                  parasitics; the kit has one set of extraction rules, so one
                                    file serves every corner
``GRADE.sdc``                       functional constraints of the grade, standalone
``vence_gmc_shift.sdc``,            scan shift and scan capture constraints, standalone, the same
``vence_gmc_capture.sdc``           at both grades
``GRADE_views.sdc``                 the grade's functional constraints without the port driving
                                    cell, from which its Liberty views were written; a record
                                    only, since it still sources the sign-off procedure
``vence_gmc_pins.txt``              pin order: every signal pin with its edge, layer and position
                                    along the edge, edge by edge from the die's origin
``vence_gmc_scan.txt``              scan chains: each chain's pins, clock domain and length, and
                                    its flops in shift order with the polarity of each link
``GRADE_crossing_SS.txt``,          worst setup (SS) and hold (FF) slack of the paths between
``GRADE_crossing_FF.txt``           ``clk`` and ``cfg_clk`` at the grade's clocks, each corner in a
                                    session of its own
==================================  ==============================================================

The constraints in the repository source the sign-off command's procedure
for the port reference (``at_mean_arrival``), which sets each port budget
against the mean clock arrival at the block's registers. The functional
constraints of each grade are its clock file followed by the functional
budgets, which are the same in ps at both. The mode files of the hand-off
are standalone instead. Each is written from the final database with the
extracted parasitics, in a session of its own: the constraints are read
there and written back as the timer holds them, so each port budget is a
plain ``set_input_delay`` or ``set_output_delay`` against its clock with the
register clock pin that the procedure chose as ``-reference_pin``. They
source nothing and name no file, and the clocks are propagated. The Liberty
views and the crossing slacks read the parasitics before the constraints as
well, so every view takes its reference pin with the wires in.

``make handoff`` reads each file with the plain timer on the hand-off netlist
and the kit's Liberty at all three corners, in a session of its own, and
fails on any warning or error while reading, on a ``source`` or a path
outside the hand-off, and on a clock that the constraints create but the
file lacks. At the top, the block is timed from its Liberty views or flat
from its netlist and SPEF with these files.

Outline and pins
================

The die is 383.184 x 80.46 um (30,831 um2), with its long edges north and
south. The core is 378.864 x 76.14 um, 2.16 um in from each edge. Video
enters on the west edge and leaves on the east edge, both on M4. The
AXI4-Lite port, both clocks, both resets and the test controls sit near the
middle of the north edge on M5. The scan pins are spread along the north
edge, each chain's pair above the part of the strip that the chain covers.
No pin is on the south edge.

The pin order below is by group, from ``vence_gmc_pins.txt`` of run
``signoff-15``, equal to that of releases 1.0 to 1.4.2. Positions are pin
centres in um, along the edge from the die's origin (y on the west and east
edges, x on the north edge), and bits are in order with a pitch of 0.096 um
inside each group. The floorplan places every pin where release 1.1 has it,
from the table that ``scripts/release_pins.py`` wrote from release 1.1's
final DEF, and the file is rewritten from the final database at every
hand-off.

=====================  =====  =====  ==================  ==============================================
group                  edge   layer  span (um)           order within the group
=====================  =====  =====  ==================  ==============================================
``s_axis_tdata``       west   M4     56.700 to 60.060    bit 0 to bit 35, south to north
``s_axis_tlast``,      west   M4     60.156 to 60.444    in that order, after ``s_axis_tdata[35]``
``s_axis_tready``,
``s_axis_tuser``,
``s_axis_tvalid``
``m_axis_tdata``       east   M4     73.212 to 76.572    bit 0 to bit 35, south to north
``m_axis_tlast``,      east   M4     76.668 to 76.956    in that order, after ``m_axis_tdata[35]``
``m_axis_tready``,
``m_axis_tuser``,
``m_axis_tvalid``
AXI4-Lite write        north  M5     173.244 to 178.524  ``awaddr[0:11]``, ``awready``, ``awvalid``,
                                                         ``bready``, ``bresp[0:1]``, ``bvalid``,
                                                         ``wdata[0:31]``, ``wready``, ``wstrb[0:3]``,
                                                         ``wvalid``, west to east
clocks, resets, test   north  M5     183.804 to 184.284  ``clk``, ``cfg_clk``, ``rst_n``,
                                                         ``s_axil_aresetn``, ``scan_en``, ``test_mode``
AXI4-Lite read         north  M5     200.028 to 204.732  ``araddr[0:11]``, ``arready``, ``arvalid``,
                                                         ``rdata[0:31]``, ``rready``, ``rresp[0:1]``,
                                                         ``rvalid``, west to east
scan pins              north  M5     2.844 to 380.316    see below
=====================  =====  =====  ==================  ==============================================

The scan pins stand along the north edge from west to east in this order:
``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, and so on
up to ``scan_in[6]``, then ``scan_in[7]``, ``scan_out[6]``, ``scan_in[8]``,
``scan_out[7]``, ``scan_out[8]``, and from ``scan_in[9]`` on again in pairs up
to ``scan_out[15]`` at x 380.316. Chain 7, the configuration domain's, covers
the middle of the strip (x 165.6 to 205.3), so its pins lie inside the span of
chains 6 and 8.

Clocks
======

``clk`` and ``cfg_clk`` must come from the same source, with ``cfg_clk`` the
divide-by-two and its rising edges aligned with ``clk`` at the block's pins.
The AXI4-Lite master runs on the same ``cfg_clk``. The block has no divider
and no synchronizer, and its two trees are built to the same insertion delay.
``cfg_clk`` may be stopped low and restarted in phase, as the interface
specification describes in its section Clocks.

The mean clock arrival at the registers, from the pin, is 268.1 ps at SS
and 156.9 ps at FF for ``clk``, and 276.7 ps and 157.3 ps for ``cfg_clk``
(sign-off ``clocks``). The banks take their clock ahead
of the registers (*VENCE-GMC floorplan and clocking*, section Clocking), so
the Liberty views give the bank read paths more setup than release 1.2's. The top balances both clock pins to
one arrival. At the port registers the insertion stays under 300 ps at SS
(``make clock-insertion``), the limit that the 1.25 GHz grade's output
budgets set (*VENCE-GMC floorplan and clocking*, section Clocking).

The skew allowed between ``clk`` and ``cfg_clk`` at the block's pins follows
from the worst slack of the paths between the two domains, measured from the
routed database with extracted parasitics, 5% OCV and the full setup (27 ps)
and hold (8 ps) uncertainty, at each grade's clocks
(``GRADE_crossing_*.txt``). Hold is checked between edges
that coincide, so it is the same at both grades.

==================  ===========  ==========  ==========  =====================================
path                check        1.125 GHz   1.25 GHz    end points
==================  ===========  ==========  ==========  =====================================
clk to cfg_clk      setup, SS    248.5 ps    159.5 ps    ``u_control.excess`` to
                                                         ``u_regs.s_axil_rdata``
cfg_clk to clk      setup, SS    172.9 ps    83.9 ps     ``u_regs.frame_lines`` to
                                                         ``u_ingress.lines_left``
clk to cfg_clk      hold, FF     42.5 ps     42.5 ps     ``u_control.frame_diff`` to
                                                         ``u_regs.s_axil_rdata``
cfg_clk to clk      hold, FF     30.5 ps     30.5 ps     ``u_regs.table_data_hi`` to
                                                         ``u_control.bcast_data``
==================  ===========  ==========  ==========  =====================================

If ``cfg_clk`` arrives later than ``clk``, the paths from ``clk`` to
``cfg_clk`` lose hold margin and those from ``cfg_clk`` to ``clk`` lose setup
margin, so the late skew may be at most the smaller of the two. If it arrives
earlier, the paths from ``clk`` lose setup margin and those into ``clk`` lose
hold margin. The top must therefore keep ``cfg_clk`` within these limits of
``clk`` at the pins, at every corner, and less where its own timing of the
block (flat or from the views) reads these paths worse than the block's:

=========  ====================  ===================
grade      ``cfg_clk`` early by  ``cfg_clk`` late by
=========  ====================  ===================
1.125 GHz  30.5 ps               42.5 ps
1.25 GHz   30.5 ps               42.5 ps
=========  ====================  ===================

Release 1.4.2 allowed 26.7 ps early and 36.8 ps late, so a top built for it
keeps its limits. Release 1.3 also times one more path
from ``cfg_clk`` to ``clk``: a register file change raises a clock gate's
enable in the controller, so that the broadcast word follows the table
registers (specification, section Area recovery).

These figures leave out the paths that start or end at a port, which the port
budgets below cover.

Port environment
================

The block was closed with every input driven by ``BUFx2_ASAP7_75t_L`` and
every output loaded with 5 fF. Each budget counts from the mean clock
arrival at the block's registers, so the top's budget for a path into the
block is the clock period less the block's share below, from the clock edge
as it reaches those registers. The minimum delays are 0 in every case, so the
top must hold each input until the clock edge has reached the registers and
may see an output change at that edge.

==================================  =========  ================  ================  ======================================
ports                               clock      input delay       output delay      share of the cycle left to the top
==================================  =========  ================  ================  ======================================
``s_axis_*`` (but ``tready``),      ``clk``    0 to 355 ps                         355 ps to deliver, from the edge
``rst_n``
``s_axis_tready``                   ``clk``                      0 to 355 ps       355 ps to take, valid 534 ps
                                                                                   (1.125 GHz) or 445 ps (1.25 GHz)
                                                                                   after the edge
``m_axis_*`` (but ``tready``)       ``clk``                      0 to 355 ps       355 ps to take, valid 534 ps or
                                                                                   445 ps after the edge
``m_axis_tready``                   ``clk``    0 to 400 ps                         400 ps to deliver, from the edge
``s_axil_*``                        cfg_clk    0 to 890 ps       0 to 890 ps       890 ps each way, of 1,778 ps or
                                                                                   1,600 ps
``scan_in*``, ``scan_en``,          ``clk``    0 to 355 ps       0 to 355 ps       355 ps each way; static in
``test_mode``, ``scan_out*``                                                       functional use
every port, shift and capture       ``clk``    0 to 1,000 ps     0 to 1,000 ps     1,000 ps each way, of 4,000 ps
==================================  =========  ================  ================  ======================================

The worst port skew at the registers is 19.8 ps (sign-off ``clocks``),
against a limit of 5% of the period (40 ps at 1.25 GHz). The clock tree is
built without skew on purpose.

Supply
======

The block's supply pins are its top straps. VDD and VSS each have 7
horizontal M8 straps, 1.6 um wide, at a pitch of 10.8 um with the two rails
3.2 um apart, and 18 vertical M9 straps, 1.6 um wide, at a pitch of 21.6 um.
Below them the grid has M7 straps (0.544 um, pitch 21.6 um), M5 and M6 straps
at a pitch of 5.4 um that also cross the SRAMs' M4 supply pins, and the M1
and M2 followpin rails. The top connects its own grid to the M9 straps (and
may use the M8 straps) by vias at the crossings, for example with M9 straps
of its own on the block's 21.6 um pitch.

The static IR drop is 1.33% per rail at 1.125 GHz and 1.48% at 1.25 GHz, an
estimate: sign-off fed each rail at every M9 pin shape, because the chip's
bump plan is not known yet, and took 2 mW for each 256x64 SRAM and 1 mW for
each 256x32 at 1.125 GHz, and 2.23 mW and 1.12 mW at 1.25 GHz. With real bumps
the drop will be larger, and the top must redo it with its own feed points.
The block's own share of the 3% limit has to leave room for the top's drop,
since the two add.

The block's power at the workload (the bench's sustained run) is 73.1 mW at
1.125 GHz and 81.2 mW at 1.25 GHz, at TT (sign-off ``power``), against 75.3
and 83.6 mW in release 1.2. The logic beyond the SRAMs draws 23.5 and
26.1 mW. The layout has one SLVT cell of 67,867 (``make
check-final``). It is an estimate, because the SRAMs have a typical view
only.

Routing over the block
======================

The top routes no signal over the block. The abstract obstructs M1 to M9 over
the whole outline: M1 to M7 carry the block's own signals, and M8 and M9 its
supply straps. Nets that must cross the strip go round its ends.

Resets
======

Both resets are synchronous and active low. Hold ``rst_n`` for at least 8
``clk`` cycles and ``s_axil_aresetn`` for at least 4 ``cfg_clk`` cycles. Either
may be pulsed alone; what each does is in the interface specification,
section Resets.

Programming sequence
====================

1. Release both resets. Set ``FRAME_LINES`` and ``FOCUS``, and the filter
   registers if the defaults do not suit. ``FRAME_LINES`` may be written
   again at any time, for example at a source or format switch; the next
   frame to start is then a scene cut.
2. Write 1 to ``TABLE_CTRL.REQUEST``, wait for ``TABLE_CTRL.OPEN``, write the
   512 rows (``TABLE_ADDR`` once, then ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``
   for each row), then write 1 to ``TABLE_CTRL.COMMIT``.
3. Start the video. A new table later follows the same sequence; the window
   opens at the next frame boundary and holds the next frame until COMMIT.

Test
====

There are 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, with
13,050 flops. Chain 7 holds the configuration domain's 292 flops, chain 15
holds 844 flops and the other 14 hold 851 flops each of the ``clk`` domain.
The 92 flops of the spare cells are in no chain. Since release 1.3 the chains
are ordered by clock once the clock tree stands, so the order of the flops
differs from one layout to the next. Chains 7 and 15 hold an
even number of flops, so they shift without inversion from ``scan_in`` to
``scan_out``, and the other chains invert. A test program for
an earlier release must therefore be regenerated from the new
``vence_gmc_scan.txt``.

In shift, ``scan_en`` and ``test_mode`` are 1 and ``clk`` runs at up to
250 MHz (4.0 ns). ``cfg_clk`` is not used, because ``test_mode`` moves the
configuration domain onto ``clk``, so every chain shifts on ``clk``. For
capture, ``scan_en`` falls to 0 and ``test_mode`` stays 1. Every clock gate is
then open and each flop takes its functional input at the next ``clk`` edge,
again at 4.0 ns. Both modes were closed with 27 ps of setup and 8 ps of hold
uncertainty and 1.0 ns budgets on every port, at both grades, since the test
clock does not change with the grade. Each mode has its own hold repair, and
the worst hold slack in every mode is 10.4 ps (sign-off ``slack``).

A test program reads the chains from ``vence_gmc_scan.txt``. Each chain
starts with a line that gives its pins, domain and length, and lists its
flops in shift order, position 1 next to ``scan_in``. For each flop the file
gives the polarity of the link into its scan input and the total polarity
from ``scan_in`` to it. The kit's scan flop has only an inverted output, so
every link after the first inverts. The last line of a chain gives the
polarity from ``scan_in`` to ``scan_out``. To load a value v into the flop at
position p, the program shifts in v inverted wherever that flop's total
polarity is inverting, and the first bit shifted in ends in the last flop. A
value c captured in the flop at position p leaves ``scan_out`` as c, inverted
once for the flop's total polarity and once more for the chain's.

Memories
========

Each engine lane has two table banks (``fakeram_256x64``) and the statistics
unit has two (``fakeram7_256x32``), so the part carries ten macros and the
derivative eight. The kit gives these macros one typical view, with
218 ps from the clock to the read data and 50 ps of setup and of hold at
every input pin, and the same view is read at every corner. The constraints
derate it by 10%: 239.8 ps from the clock and 55 ps of setup at SS (late),
196.2 ps from the clock and 55 ps of hold at FF (early). A chip team with
real memories needs to know how far their figures may move from these before
the released layout stops meeting, so we measured that on each
configuration's released routed database.

The table gives, for each configuration and macro, the largest clock to
output and the largest setup requirement at SS, the largest hold requirement
at FF, and the smallest clock to output at FF with which every path at the
macro's pins still meets, in ps. Each figure is the derated view plus the
worst slack of its pin group over the modes ``func``, ``shift`` and
``capture``, rounded to the safe side, with sign-off's extraction and the
configuration's own constraints. Timed again with the macro derated to each
figure, the pin group that sets it comes out within 1 ps of zero. The figures
are the block's requirement on each memory at the stated corner, as the
block sees it at the macro's pins, with the clock tree and wires of the
release.

==================  ===================  ==================  ========  =======  ==================
configuration       macro                clock to output SS  setup SS  hold FF  clock to output FF
==================  ===================  ==================  ========  =======  ==================
``vence_gmc``       ``fakeram_256x64``   821                 297       73       70
``vence_gmc``       ``fakeram7_256x32``  864                 538       72       60
``vence_gmc_fast``  ``fakeram_256x64``   732                 208       73       70
``vence_gmc_fast``  ``fakeram7_256x32``  775                 449       72       60
``vence_gmc_e3``    ``fakeram_256x64``   818                 311       79       76
``vence_gmc_e3``    ``fakeram7_256x32``  877                 443       84       65
==================  ===================  ==================  ========  =======  ==================

Clock to output at SS, setup at SS and hold at FF are upper bounds, and
clock to output at FF is a lower bound. ``make sram-budget`` measures the
table again on a layout and fails where a figure comes out worse than this
table, so a later layout cannot give the chip less than it states. Every
budget is set in ``func``. In the table banks, the clock to output at SS is
set by the read data into a lane's read-data register, the setup by the
table-write select into a bank's address in the part (lane 2's odd bank) and
by the stall from the east edge to lane 1's chip enables in the derivative,
the hold by the broadcast write data into a bank, and the clock to output at
FF by the read data into a bank's side register. In the statistics banks,
every figure is set by the read data into the bank's read-data register or
by the write data. Run ``signoff-15`` names each path.

A memory that slows and speeds like the kit's cells would need the figures
below. From TT to SS the flop's clock to output, inverters, buffers, a
two-input NAND, the read-data select gate and the hold cell slow by 1.29 to
1.49 times, in LVT and RVT, and from TT to FF they speed up by 0.71 to 0.78
times (run ``sram-budget-1``).

===============================  ============  ===============  ===================
figure                           typical view  as timed         like the cells
===============================  ============  ===============  ===================
clock to output at SS            218           239.8            281 to 324
setup at SS                      50            55               64 to 74
hold at FF                       50            55               no ratio
clock to output at FF            218           196.2            155 to 170
===============================  ============  ===============  ===================

Every budget covers what such a memory would need, so no configuration falls
short at the kit's ratios. At SS with the macro derated by 1.5 on both its
clock to output and its setup, the tightest group is the table-write select
into lane 2's odd bank address on ``vence_gmc_fast``, which keeps 133.7 ps.
The smallest margin in the table is the hold at FF, which a memory may grow
to 72 to 84 ps, 1.44 to 1.68 times the view's 50 ps. The cells give no ratio for a
hold requirement, since the flop's own hold check in the kit lies near zero
and changes sign across its table, so a memory whose hold at FF is above the
table's figure needs more delay on its data pins before the block can take
it.

Known limits
============

The README lists the points that stay open. Those that touch the top are the
IR drop, which must be redone with the chip's bump plan, the SRAM figures,
which rest on typical-only views (section Memories gives what the layout
allows the memories at SS and FF), and antennas, which ASAP7 has no rules
for.
