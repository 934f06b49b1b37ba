================================
VENCE-GMC floorplan and clocking
================================

VENCE-GMC is hardened flat as a strip five times as long as it is tall, with
its long edges north and south. Pixels enter at the west end and leave at the
east end, so we lay the units out along the strip in the order in which a
pixel meets them: ingress, CORDIC and dispatcher at the west end, the four
engine lanes, the statistics unit and then merge and egress at the east end.
The controller and the register file sit in the middle of the strip, under
the AXI4-Lite pins. The ten SRAMs stand upright on the south edge, each lane
between its own two banks, and the rows above them carry the pixel bus, the
stall and the parameter broadcast along the strip.

The outline was derived once, at RTL freeze, from the synthesized netlist of
59,866 cells with 12,776 flops, and is fixed from then on. The floorplan
script takes the die below as given, and ``make check-floorplan`` fails a
layout whose die differs from it. The region widths inside the outline are
still worked out by the script from the netlist, so they follow the RTL.

Outline
=======

The core was sized for a starting utilization of 52%, counting the
synthesized cells and the macros over the core area, with an aspect ratio of
5:1. The derivation was:

==================================  ===============  ======================================
quantity                            value            derivation
==================================  ===============  ======================================
cell area, synthesized              8,686 um2        sum of the cells' LEF areas
macro area                          6,320 um2        8 x 16.72 x 42 + 2 x 8.36 x 42
core area, target                   28,858 um2       (8,686 + 6,320) / 0.52
core height                         76.14 um         sqrt(28,858 / 5), rounded to two rows
core width                          378.86 um        28,858 / 76.14, rounded to 0.432 um
core area                           28,847 um2       378.86 x 76.14
core margin                         2.16 um          on all four sides
die                                 383.18 x 80.46   core plus the margins
die area                            30,831 um2       383.184 x 80.46
==================================  ===============  ======================================

The die is 383.184 x 80.46 um, within the specification's limit of 30,840 um2
on the die area.

The core edge and the macros sit on multiples of 2.16 um in y. That is a
whole number of rows (0.27 um) and of M4 tracks (0.048 um), so every SRAM pin,
which is on M4, lands on a track. In x the macros snap to 0.432 um, a whole
number of placement sites (0.054 um) and M5 tracks (0.048 um).

Scan replacement adds 0.073 um2 to every flop (SDFHx1 against DFFHQNx1), which
for 12,776 flops is 933 um2, or 3.2 points of utilization. Taps, port buffers,
the spare cells and repair bring the placed design to 57% (run
``signoff-6``).

Regions and macros
==================

Each region of the strip gets a width for its own cells at the block's mean
density in the free core area, plus the width of its banks. The mean density
is the cell area over the core area less the macros, and the region widths
then add up to the core width. The east region keeps at least 6.5 um, taken
from the statistics region, so that its two spare clusters fit between the
statistics bank's keep-out and the core's edge. The outline was sized at 52%
on the release 1.0 netlist (8,686 um2 of cells, density
8,686 / (28,847 - 6,320) = 0.39) and is fixed since. The release 1.2 netlist
has 9,011 um2 of cells, which fill the same core to 53.1% at the start.
The table is that of release 1.2 (run ``signoff-10``).

==========  ======================  ===============  ==================  =======
region      units                   cells (um2)      x (um)              fenced
==========  ======================  ===============  ==================  =======
west        ingress, CORDIC,        682              2.2 to 24.6         yes
            dispatcher
lane 0      ``u_lane[0]``           1,632            24.6 to 96.6        no
lane 1      ``u_lane[1]``           1,622            96.6 to 168.3       no
middle      controller, registers,  833              168.3 to 195.6      no
            clocks and resets
lane 2      ``u_lane[2]``           1,632            195.6 to 267.6      no
lane 3      ``u_lane[3]``           1,633            267.6 to 339.7      no
statistics  ``u_stats``             824              339.7 to 374.5      no
east        merge, egress           154              374.5 to 381.0      yes
==========  ======================  ===============  ==================  =======

The units at the two ends are held in their regions by exclusive fences. The
ingress, CORDIC and dispatcher then sit by the video input pins, and the
merge and egress by the video output pins, so that the stall register starts
its spine at the east edge. Left to itself, the placer pulled the egress and
merge to the middle of the lanes (x 180 to 220) and spread the ingress and
dispatcher over half the strip. The other regions carry no fence. A fence in
the middle of the strip, for the controller and registers or for the
statistics unit, cut the lanes' room in two and cost between 30 and 340 ps of
setup in trial placements. With the two end fences in place, the controller
and registers settle in the middle region (x 172 to 208) by their wiring, and
the lanes by their banks. The statistics unit spreads from its banks towards
the controller (x 190 to 365).

Each lane places its even bank (``u_bank_even``) mirrored (MY) on its west
edge, so that the pins face east, and its odd bank (``u_bank_odd``) unmirrored
(R0) on its east edge, with its pins facing west. The engine and compressor
of the lane sit in the channel between the two and in the rows above them.
Neighbouring lanes therefore meet back to back, where no pins are. The two
statistics banks face each other in the same way across their own channel.

The lane channel is 37.7 um wide, of which 35.6 um hold rows once the
keep-outs are taken off. Each table bank has 74 inputs, and hold repair at
the fast corner may put up to five buffers on each, since the macro wants
50 ps of hold. That is 740 buffers of 0.073 um2 in a lane, 54 um2 against the
channel's 1,493 um2 of rows. The channel width is set by the lane's logic,
and the hold buffers fit in it with room to spare.

Rows are cut 1.08 um around every macro. This keep-out leaves the M4 pin
stubs free and keeps cells out of the gaps of under 0.9 um that the grid
snap leaves between banks placed back to back.

Spare cells
===========

Spare cells let a later fix be made in metal alone. They come in clusters of
13 cells on two rows, each row holding a NAND2x2, a NOR2x2, an INVx4, a
BUFx4, an AO22x2 (the kit has no MUX2, and AO22 with an inverter serves as
one) and an SDFHx1 scan flop, with a TIELOx1 at the end of the second row.
The tie cell holds every input of its cluster low, and the flops are clocked
from ``clk``, so that a fix finds a clock already routed to them. The spare
flops are kept out of the scan chains. A cluster takes 2.03 um2, and the 46
clusters 93.2 um2, 1.07% of the synthesized cell area.

The floorplan script places the clusters FIRM right after the taps, so the
placer and every later repair work around them and never move them, and
marks the gates and tie cells dont_touch. They sit in rows among the logic,
outside the macro keep-outs and under no obstruction, so M2 to M4 reach them
from the cells around. Each position is a fraction of its region's width and
a height, moved by whole sites to the nearest clear place, east or west,
where a tap is in the way, and inside its fence in a fenced region. Each lane has
four clusters in the channel between its banks and four in the rows above
them, clear of the clock trunk's row at y 64 um.

==========  ========  ==========================================================
region      clusters  lower-left corners (x, y in um)
==========  ========  ==========================================================
west        4         (11.45, 11.88), (11.45, 29.97), (11.45, 49.95),
                      (11.45, 69.93)
lane 0      8         (51.46, 11.88), (67.50, 11.88), (51.46, 32.13),
                      (67.50, 32.13), (31.27, 52.11), (86.02, 52.11),
                      (31.27, 69.93), (86.02, 69.93)
lane 1      8         (123.34, 11.88), (135.70, 11.88), (123.34, 32.13),
                      (135.70, 32.13), (103.25, 52.11), (157.73, 52.11),
                      (103.25, 69.93), (157.73, 69.93)
middle      4         (174.58, 19.98), (185.49, 19.98), (172.96, 55.89),
                      (185.49, 55.89)
lane 2      8         (222.53, 11.88), (238.57, 11.88), (222.53, 32.13),
                      (238.57, 32.13), (202.34, 52.11), (257.09, 52.11),
                      (202.34, 69.93), (257.09, 69.93)
lane 3      8         (294.52, 11.88), (310.72, 11.88), (294.52, 32.13),
                      (310.72, 32.13), (272.75, 52.11), (329.13, 52.11),
                      (272.75, 69.93), (329.13, 69.93)
statistics  4         (355.16, 15.12), (355.16, 35.10), (344.74, 55.89),
                      (365.63, 55.89)
east        2         (375.84, 19.98), (376.49, 55.89)
==========  ========  ==========================================================

The clusters in the west and east regions belong to those regions' fences.
Cells are named ``spare_REGION_N_CELL_ROW`` (for example
``spare_lane2_5_nand2x2_1``), so a fix can find the nearest one by name and
position. ``make check-floorplan`` holds the placed layout to this plan: 13
cells a cluster, FIRM, inputs on the tie cell, flops on ``clk``, at least one
cluster in every region, and a share of 0.8 to 1.3% of the synthesized cell
area.

Release 1.1 used 15 of the 552 free spare cells for its ``FRAME_LINES``
change (its ECO script, which took the nearest free cell of
each kind to the logic it connects). The previous-frame-valid flop and the
frame sequencing sit near the middle of the strip, so most of them came from
the lane 1 and middle clusters, and one buffer at the west end drives the
admit flop's output to them. Release 1.2 builds that change from its RTL, so every spare cell is free
again.

==========  =====  =====================================================
region      cells  cells used
==========  =====  =====================================================
west        1      BUFx4 (cluster 2)
lane 1      9      2 NOR2x2, INVx4 (clusters 2 and 3); SDFHx1, 2 NOR2x2,
                   NAND2x2, BUFx4 (cluster 5); BUFx4 (cluster 7)
middle      4      SDFHx1, NOR2x2 (cluster 2); INVx4, NOR2x2 (cluster 3)
lane 2      1      INVx4 (cluster 4)
==========  =====  =====================================================

Pins
====

The pins stand where release 1.1 placed them, so that the top takes release
1.2 behind the same abstract. ``flow/release_pins.tcl`` holds their places,
written by ``scripts/release_pins.py`` from release 1.1's final DEF, and the
floorplan places each pin there. Release 1.1 placed them by these rules,
which release 1.0 set, and sign-off compares the pins, pin order and outline
with release 1.1's layout at every run (its ``frozen`` check).

============================================  =========  ===========================================
pins                                          edge       place
============================================  =========  ===========================================
``s_axis_*``                                  west       one group in bit order, on M4
``m_axis_*``                                  east       one group in bit order, on M4
``clk``, ``cfg_clk``, ``rst_n``,              north      the centre of the middle region, on M5
``s_axil_aresetn``, ``scan_en``,
``test_mode``
``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``  north      3 to 24 um west of the centre, on M5
``s_axil_ar*``, ``s_axil_r*``                 north      3 to 24 um east of the centre, on M5
``scan_in[k]``, ``scan_out[k]``               north      above the west and east ends of chain k,
                                                         on M5
============================================  =========  ===========================================

Supply grid
===========

===========  ================  ===========  ========  ============================================
layer        direction         width (um)   pitch     role
===========  ================  ===========  ========  ============================================
M1, M2       horizontal        0.018        0.54      followpin rails
M5           vertical          0.12         5.4       straps, also over the SRAMs' M4 supply pins
M6           horizontal        0.288        5.4       straps
M7           vertical          0.544        21.6      step up to the top straps
M8           horizontal        1.6          10.8      supply pins
M9           vertical          1.6          21.6      supply pins
===========  ================  ===========  ========  ============================================

The SRAMs have their VDD and VSS as M4 rails across the whole macro, and the
core's M5 straps run over the macros and drop vias onto them. The vias from
M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um,
because the default arrays break the cut spacing of those layers. Signals
route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry nothing but supply.

Clocking
========

One layout serves both speed grades (*VENCE-GMC specification*, section
Clocks, resets and modes). The flow closes it against the 1.25 GHz
constraints. The 1.125 GHz grade has the same budgets in ps and a longer
period, so it is met on the way, and it is signed off on the same database.
The figures of run ``signoff-6`` in this document are those of the release
1.0 layout, which was closed at 1.125 GHz.

``clk`` and ``cfg_clk`` enter at the centre of the north edge, next to the
clocks-and-resets unit, which holds the test clock mux of the configuration
domain. In functional mode ``test_mode`` is held low and the mux passes
``cfg_clk``. In shift and capture it passes ``clk``, so the whole block runs
on the test clock.

The ``clk`` tree starts with a trunk that the clock tree script places
itself. A root buffer sits under the pin, two branch buffers sit a quarter of
the strip to the west and to the east of the middle, and four tap buffers sit
at the middle of each quarter, all of them on one row 14 um below the north
core edge, above the banks. Every tap is therefore the same wire length and
the same number of cells from the root, and each drives the flops and clock
gates of its own quarter of the strip. The trunk cells are BUFx12f, and the
trunk nets are routed at twice the width and spacing. The tree builder keeps
the trunk as it is and grows the leaves under the taps, balancing the gated
branches against the free ones. The clock gates sit low in the tree, since
the stall reaches their enables late in the cycle.

The SRAM clock pins are taken off the net before the tree is built. Left on
it, the builder puts the banks on a branch of their own, clocked well before
the flops that talk to them. After the tree is built, each bank's clock pin
is hung two tree levels above the leaf net that clocks its own read gate,
through a BUFx4 beside the pin. From release 1.3 on, the banks are
therefore clocked 25 to 50 ps (FF) and 50 to 90 ps (SS) ahead of the mean
flop arrival (run ``signoff-11``), and so ahead of most registers that drive
their address, data and enables. That covers most of the macro's 50 ps hold
check, which had taken 917 hold buffers in release 1.2 when the banks were
clocked with their registers (run ``recovery-1``). The setup into the banks
loses the same time, against at least 129 ps of slack at 0.8 ns on release
1.2, and the read paths gain it. The hold cells that the bank pins still
take (162 on release 1.3) sit on paths whose launching register is clocked
as early as the bank. The chip enables carry the stall, so the
far-west banks' enables are read in the stall report at both grades.

The builder balances the 307 flops of the configuration domain through the
mux's ``clk`` input, which is the path of shift and capture. In functional
mode ``cfg_clk`` comes into the other input straight from its own root
buffer, about 120 ps early. The script measures both clocks at the mux at the
slow corner and adds BUFx4 cells in front of the ``cfg_clk`` input until the
two arrive within 8 ps. Both clocks then have the same insertion delay in
every mode, and the paths between the domains are timed as ordinary
synchronous paths.

Clock wires are estimated on M4 and M5, where the tree is routed, and not at
the platform's default, which is three times as resistive as M5.
``flow/clock_report.tcl`` writes the insertion delay and skew of each clock
at each corner after every stage. The figures after the ECO of run
``signoff-6`` are below; the ``clk`` count includes the 92 spare flops.

===========  ======  ======================  =========  =========
clock        corner  flops, min to max (ps)  mean       flop skew
===========  ======  ======================  =========  =========
``clk``      slow    12,571, 244.2 to 285.2  261.6 ps   41.0 ps
``clk``      fast    12,571, 142.4 to 164.6  151.6 ps   22.2 ps
``cfg_clk``  slow    307, 260.6 to 268.8     264.9 ps   8.2 ps
``cfg_clk``  fast    307, 147.6 to 155.2     152.0 ps   7.6 ps
===========  ======  ======================  =========  =========

Once the tree stands, the constraints are read again, so that the port
budgets count from the mean clock arrival at the flops, and setup is
repaired. The tree spends no skew on purpose. On release 1.2's routed layout
at 0.8 ns no register needed the skew that the tree had given it, since
every path into and out of each register still met with that register's
skew taken away (``make useful-skew``), while skew spent on setup costs hold
cells on the short paths beside it. Hold is left for the extracted wires of
the ECO (see Threshold voltages and hold).

Port budgets at 0.8 ns
----------------------

The port budgets are the same in ps at both grades, so the whole cut in the
period comes out of the block's share of every port path. A path from a video
input has the period less the 355 ps input budget and the 27 ps setup
uncertainty, and it must also leave the setup of the scan flop that captures
it. A registered output has the same share, and that share
must hold the launch flop's clock insertion with its late derate and the
flop's clock-to-output. The setup (about 25 ps) and clock-to-output (about
90 ps) are estimates from the kit's views.

=========================================  =========  ========
quantity (ps)                              1.125 GHz  1.25 GHz
=========================================  =========  ========
``clk`` period                             889        800
port budget                                355        355
setup uncertainty                          27         27
share of a port path                       507        418
input logic, after the scan flop's setup   482        393
output, after the clock-to-output          417        328
clock insertion at SS, after the derate    397        312
=========================================  =========  ========

The faster grade sets the limits. For example, the release 1.1 path from
``s_axis_tuser`` to the line counter of the ingress has 13 cells behind the
pin, which at about 30 ps a cell with the port wire does not fit in 393 ps,
so the grade computes the counter's decisions a cycle early from registered
state and leaves only the handshake gates behind the pin. ``m_axis_tready``
has 400 ps and is registered at the pin, so its share holds the wire alone.

The clock insertion at the port registers must therefore stay under about
300 ps at SS, and the ``cfg_clk`` tree with it, since it is matched to
``clk`` at the test clock mux. ``make clock-insertion`` reports the
insertion at the port registers for each grade, clock and corner, and fails
where it is over 300 ps at SS.

Crossing between the clocks
---------------------------

Paths between ``clk`` and ``cfg_clk`` are timed as ordinary synchronous paths
at both grades. A ``cfg_clk`` launch at 0 is captured by ``clk`` one ``clk``
period later, at 0.8 ns in the 1.25 GHz grade, so that direction loses 89 ps
against the 1.125 GHz grade. On the release 1.1 layout its worst setup slack
of 95.2 ps at 0.889 ns becomes about 6 ps, which leaves the top almost no
room for skew between the clocks. A ``clk`` launch is also captured one
``clk`` period later, by the next ``cfg_clk`` edge, and its 310.7 ps become
about 222 ps. Hold is checked between edges that coincide, in either
direction, so it does not change with the grade. The skew that the top may
allow between the two clocks at the pins follows from these slacks, and
*Integration notes* give it per grade in the section Clocks.

Scan
====

Every flop is replaced by the scan flop of the same drive at the start of
placement, and the chains are stitched by position after global placement.
Chains keep to one clock domain, so that no shift path runs between the two
trees: the 292 flops of the configuration domain form one chain, and the
12,756 flops on ``clk`` form the other fifteen. The pins stand where release
1.1 placed them. Each domain's flops are sorted west to east and cut as
evenly as the pins allow: the stitch finds the shortest longest chain for
which every cut stays within 9 um of the point where one chain's pins end
and the next chain's begin, so each chain keeps its pins above its own
flops. Each chain runs down and up columns 6 um wide, from its ``scan_in``
pin to its ``scan_out`` pin. A chain never ends on a flop that takes its
data straight from an input pin, since that would load the first stage
behind the pin.

Once the clock tree stands, each chain is ordered again by clock. It keeps
its flops and its two pins, and takes its flops by clock net, the nets whose
clock arrives latest first, in steps of 5 ps, and nets of one step from west
to east. No link then runs to a flop that is clocked more than one step
later than its source. Ordered by position alone, about 4,500 links ran to
a later clock, and each of them took a hold buffer (run ``recovery-1``). The
longer links that the new order makes get slew repair with the rest of the
tree stage.

The scan flops' enables are driven from ``scan_en`` through a buffer tree
that is built with the rest of the design rule repair after placement.
``scan_en`` stays a timed input in functional mode, with the budget of the
video input, so that the tree and the shift paths are timed and repaired in
the functional constraints.

================  ======  ===========  ============================
chains            flops   domain       length
================  ======  ===========  ============================
0 to 6, 8 to 15   12,756  ``clk``      851 flops, except chain 15
                                       (842)
7                 292     ``cfg_clk``  292 flops
================  ======  ===========  ============================

The longest chain sets the shift time: 851 flops in release 1.3 (run
``signoff-11``), against 886 in release 1.2.

Routing
=======

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only the cells'
own pins and the followpin rails, and M8 and M9 carry nothing but supply. The
global router works with a quarter of every layer's capacity held back, so
that detailed routing finds room at the SRAM pin columns and under the
straps.

The stall leaves ``u_egress`` at the east end and fans out through a buffer
tree to about a hundred clock-gate enables and the chip enables of all ten
banks. Every net of that tree longer than 40 um, as far as the first gate
that combines the stall with local state, gets a rule of twice the width and
spacing and is kept on M6 and M7. The broadcast bus from ``u_control`` to the
lanes' ``bcast`` registers is a plain registered bus and needs no rule.

We judge the layout at global routing, before any detailed routing: the
router must end without overflow, and setup must be within a few picoseconds
of met. Setup and hold are then repaired on the global routes, the touched
nets are routed again, and detailed routing follows. ASAP7 has no antenna
rules, so the antenna check has nothing to repair.

``scripts/report_stall_broadcast.tcl`` reads the final DEF, extracts it and
reports the setup slack of the stall and of the broadcast into each engine at
the slow corner, and fails on any negative slack. The figures of run
``signoff-6`` are:

=============  ================  ====================
engine         stall slack (ps)  broadcast slack (ps)
=============  ================  ====================
``u_lane[0]``  438.4             517.7
``u_lane[1]``  413.5             497.3
``u_lane[2]``  479.4             495.1
``u_lane[3]``  467.1             504.5
=============  ================  ====================

The stall reaches the far west end (``u_ingress``) with 354 ps to spare.
These figures are at 0.889 ns. On the same layout at 0.8 ns each of them is
89 ps smaller, which leaves the stall at least 324 ps and the broadcast at
least 406 ps. ``make stall-broadcast`` reports both grades.

Threshold voltages and hold
===========================

LVT is the base flavour, and synthesis, placement and clock tree repair use
LVT and RVT only. Synthesis times the logic at the 1.125 GHz grade's clocks,
since at 0.8 ns it grew the cells by 172 um2 for paths that the layout's
repair sized again, and the layout from the smaller netlist closed with more
slack, fewer hold buffers and fewer SLVT cells (run record ``grade-1``). SLVT enters at one step on the global routes. Once sizing
and buffering are done, a threshold step swaps to SLVT the cells of paths
that still fail setup, and no other cell. ``make check-final`` counts the
share against the specification's limit of 28% of cells.

A swapped cell is faster at the fast corner as well, so it takes hold margin
(an SLVT BUFx2 gains about 5 ps at SS and loses about 1.8 ps of hold at FF).
Hold is therefore repaired after the swaps, at the fast corner, and SLVT is
kept out of the hold cells. Each mode is repaired against its own
constraints. ``func`` is repaired in the ECO, and ``shift`` and ``capture``
in sessions of their own on the routed database. Hold does not depend on
the period, so one repair serves both grades.

From release 1.3 on, hold is repaired on extracted wires only. The
estimates of placement and global routing had read hold 10 to 20 ps worse
than extraction, so the repairs of the tree and route stages padded
thousands of paths that did not need it, and release 1.2 ended with 7,205
hold buffers, most of them with 20 to 30 ps of hold to spare. The target is
the 6 ps that sign-off must keep at FF in every mode, plus the most by which
our timing read an endpoint within reach of repair better than sign-off did
on release 1.2: 5.05 ps over the endpoints under 20 ps at sign-off (``make
hold-correlation``), so 11.1 ps in all. Over every endpoint the difference
reaches 12.4 ps, but only on endpoints with over 100 ps of hold.

The repair pads with the kit's delay cells HB1xp67 to HB4xp67 in RVT, which
give more delay per um2 at FF than a buffer (HB4xp67 about 370 ps per um2,
BUFx2 about 230), and picks for each endpoint the smallest that covers it
where the path's setup slack at SS allows. The table gives the classes of
the hold cells on the release 1.3 layout (``make hold-buffers``).

=================================  ==============  ==============  ===========
class of the endpoint              release 1.2     release 1.3     skew, 1.3
                                   cells (um2)     cells (um2)     median (ps)
=================================  ==============  ==============  ===========
scan input                         5,102 (389.6)   194 (11.3)      24.9
SRAM data                          713 (57.5)      125 (7.3)       0.8
SRAM address                       191 (15.7)      30 (2.0)        0.5
SRAM enables                       13 (1.1)        7 (0.4)         11.4
port                               285 (23.7)      174 (14.5)      19.4
register D, engines                481 (35.8)      612 (35.8)      23 to 28
register D, compressors            314 (23.0)      513 (29.9)      19 to 26
register D, bank read data         0               101 (5.9)       28 to 33
register D, other units            106 (7.9)       89 (5.2)        25 to 30
all                                7,205 (554.4)   1,845 (112.5)
=================================  ==============  ==============  ===========

Skew is the capture clock's arrival less the launch clock's on the worst
hold path of each repaired endpoint at FF, before the credit for the common
clock path (about 9 ps). The release 1.2 figures are from run
``recovery-1``, those of release 1.3 from run ``signoff-11``. In release 1.3
every hold cell is added in the functional ECO, and shift and capture need
none of their own: 1,686 are HB1xp67, 132 larger delay cells, and 27 BUFx2
and BUFx4 that the setup repair of the tree and route stages added to keep
hold where its own moves took it.

ECO and final layout
====================

The ECO stage extracts the routed layout, and repairs setup and hold in
rounds, routing the changed nets again after each round, until setup is met
and hold has the flow's target in hand, or three rounds have passed. Each
round sizes in LVT and RVT first, then runs the threshold step on the paths
that still fail, then repairs hold with delay cells. After the rounds every
SLVT cell goes back to LVT where its path keeps 5 ps at 0.8 ns; the flavours
share their footprint, so no wire changes. Two stages follow, one each for
shift and capture, which extract the layout again, time it with that mode's
constraints and repair hold only where it is under the target (see
Threshold voltages and hold). Release 1.0 kept a
15 ps functional margin instead, to cover the AXI4-Lite inputs, which read
4 ps worse in shift and capture; in run ``signoff-6`` its ECO added 4,278
hold buffers in its first round.

The final stage fills every gap in the rows with filler cells of the row's
flavour, joins their supply pins, checks the placement, the supply nets and
the routing rules, and writes the final DEF, database and netlist. Decap
cells are left out, because cells placed after routing can break spacing to
the wires around them. The GDS is streamed by KLayout with the platform's
layer map, over the library's cell layouts. The SRAMs have no layout in the
kit and stay black boxes.

The table gives the worst slack after each stage of run ``signoff-6``, from
the router's own timer in the functional mode and from the sign-off command
over all three modes in the last row, with setup at the slow corner and hold
at the fast one.

=========================  ==========  =====  =========  ===========
stage                      setup (ps)  TNS    hold (ps)  utilization
=========================  ==========  =====  =========  ===========
placement, ideal clocks    +12.9       0                 57%
clock tree                 +19.7       0      +10.0      59%
global route               +18.8       0      +8.5       59%
detailed route             +24.8       0      +8.0       59%
ECO                        +24.6       0      +16.3      60%
sign-off                   +27.3       0      +10.6      60.1%
=========================  ==========  =====  =========  ===========

The release 1.2 layout closes at 0.8 ns (run ``signoff-10``). Its stages
read as follows, the sign-off row at 1.25 GHz. The tree stage reads worse
than placement because the tree builder spends skew on timing, and the
repair on the global routes takes it back.

=========================  ==========  =====  =========  ===========
stage                      setup (ps)  TNS    hold (ps)  utilization
=========================  ==========  =====  =========  ===========
placement, ideal clocks    -44.5       -7183             59%
clock tree                 -55.5       -8157  +1.4       60%
global route               +8.9        0      +8.8       61%
detailed route             +8.6        0      +7.7       61%
ECO                        +8.6        0      +11.5      61%
sign-off                   +13.2       0      +9.7       61.7%
=========================  ==========  =====  =========  ===========

The release 1.3 layout reads as follows, the sign-off row again at
1.25 GHz (run ``signoff-11``). The tree and route stages no longer repair
hold, so their hold column is the estimate before any hold repair; the ECO
row is after the SLVT cells went back to LVT.

=========================  ==========  =====  =========  ===========
stage                      setup (ps)  TNS    hold (ps)  utilization
=========================  ==========  =====  =========  ===========
placement, ideal clocks    -28.4       -1944             57%
clock tree                 -14.3       -667   -41.3      58%
global route               +8.6        0      -54.5      58%
detailed route             +9.7        0      -50.6      58%
ECO                        +5.4        0      +11.7      58%
sign-off                   +10.4       0      +10.6      58.1%
=========================  ==========  =====  =========  ===========

Three-engine derivative
=======================

The derivative ``vence_gmc_e3`` (*VENCE-GMC specification*, section Engine
count) is laid out by the same scripts with the settings of its own level,
``flow/levels/vence_gmc_e3.tcl``, where the part's are in
``flow/levels/vence_gmc.tcl``. A level's settings hold its outline, region
order, bank places, pin rule, spare-cell places, supply straps, scan chain
count, lane and region names and the targets of its own checks, and ``make
LEVEL=vence_gmc_e3`` builds it in ``build/vence_gmc_e3``. When the levels
were split, the part's layout from these scripts was release 1.3's, byte for
byte (run ``levels-1``).

The outline was derived once, from the derivative's first synthesized
netlist, by the part's rule, and is fixed:

==================================  ===============  ======================================
quantity                            value            derivation
==================================  ===============  ======================================
cell area, synthesized              7,009.0 um2      sum of the cells' LEF areas
macro area                          4,915.7 um2      6 x 16.72 x 42 + 2 x 8.36 x 42
core area, target                   22,932 um2       (7,009.0 + 4,915.7) / 0.52
core height                         67.50 um         sqrt(22,932 / 5), rounded to two rows
core width                          339.552 um       22,932 / 67.50, rounded to 0.432 um
core area                           22,920 um2       339.552 x 67.50
starting utilization                52.0%            11,924.7 / 22,920
core margin                         2.16 um          on all four sides, as in the part
die                                 343.872 x 71.82  core plus the margins
die area                            24,697 um2       within the specification's 24,900 um2
==================================  ===============  ======================================

The banks are as high as in the part, so the rows above them are 25.5 um
high instead of 34 um. They carry the pixel bus, the stall spine, the
broadcast and the clock trunk, which runs 14 um below the core's top edge as
in the part.

The regions follow the data flow with one lane fewer. The widths come from
the same rule as the part's (cell area at the mean density of the free core,
0.389, plus the banks), from the netlist of run ``e3-layout-1``:

==========  ======================  ===============  ==================  =======
region      units                   cells (um2)      x (um)              fenced
==========  ======================  ===============  ==================  =======
west        ingress, CORDIC,        570              2.2 to 23.8         yes
            dispatcher
lane 0      ``u_lane[0]``           1,570            23.8 to 104.4       no
lane 1      ``u_lane[1]``           1,568            104.4 to 184.9      no
middle      controller, registers,  785              184.9 to 214.7      no
            clocks and resets
lane 2      ``u_lane[2]``           1,567            214.7 to 295.2      no
statistics  ``u_stats``             823              295.2 to 335.2      no
east        merge, egress           127              335.2 to 341.7      yes
==========  ======================  ===============  ==================  =======

Each lane has its even bank mirrored on its west edge and its odd bank on
its east edge, as in the part, and the statistics banks face each other.

The pins keep every edge and, apart from the scan pins, the order along
each edge of the part's pins, and follow the rule by which release 1.0
placed the part's (section Pins). ``flow/pin_rule.tcl`` centres each video
group at the same share of its edge as in the part, scaled to the lower
die, with the video inputs at 73% of the west edge and the video outputs at
93% of the east edge. The clocks, resets and test controls stand within
3 um of the middle region's centre (x 199.8 um), with the AXI4-Lite write
channels west of them and the read channels east, within 24 um. Each
chain's ``scan_in`` and ``scan_out`` stand above the middle of its slot of
the strip. The pin placer then spreads each group inside its span on the
M4 and M5 tracks. ``make check-floorplan`` holds the edges, the order and
the spread of the video groups within 2% of the part's.

Spare clusters stand in the channel between each lane's banks as in the
part, and above the banks in one row 6 um over the banks' top and one 7 um
below the core's top, which clears the clock trunk's row. Their places are
given from the banks' top and the core's top, so they stay inside the lower
core.

Hand-off views
==============

``make handoff`` writes the views for the chip top into
``build/vence_gmc/handoff``: the GDS, a LEF abstract with the pins where the
floorplan put them, the routed netlist, the SPEF, a Liberty view at each of
the SS, TT and FF corners and the constraints of the three modes. Each
Liberty view is written in a session of its own with only that corner's
libraries, from the functional constraints without their port driving cells,
because a driving cell would be counted into every arc of the model.

Checks
======

``make check-floorplan`` holds the placed layout and the flow settings to this
plan: the 5:1 outline and the 52% start, the order, orientation and
keep-outs of the banks, the units inside the two end fences, the pin edges
and layers, the supply pins on M8 and M9, the routing layers, and the chains
traced from every ``scan_in`` to its ``scan_out`` through every scan flop,
with the scan enable tree. Any failure, or a check that cannot run, makes it
fail.

``make stall-broadcast`` reports the routed stall and broadcast slack at
both grades, as shown under Routing, ``make clock-insertion`` the clock
insertion at the port registers (see Clocking), and ``make check-final``
counts the SLVT cells of the final layout and reports its utilization. ``make
signoff`` rebuilds the block from its sources through the GDS and the
hand-off views, runs the sign-off command on the final layout at both
grades, and then these checks with the four-state simulation of the control
outputs and the scan shift simulation. It fails if any of them fails or
cannot run.

Run ``signoff-6`` passed every check of the sign-off command on the final
layout at 1.125 GHz, in all three modes at the SS, TT and FF corners, with
27.3 ps of setup slack at SS and 10.6 ps of hold slack at FF, 24.4 ps of
port skew, 1.33% of static IR drop and no DRC or routing violations, and
every one of these checks passed with it. The same checks also describe the spare cells
and the fixed die: ``make check-floorplan`` fails a layout whose die is not
383.184 x 80.46 um or whose spare clusters are missing, moved out of FIRM,
untied or off ``clk``.
