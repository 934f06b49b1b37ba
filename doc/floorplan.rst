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

The sizes below are worked out by the floorplan script from the synthesized
netlist, so they follow the RTL. The figures in this document are those of
the netlist of 60,084 cells with 12,842 flops.

Outline
=======

The core is sized for a starting utilization of 52%, counting the
synthesized cells and the macros over the core area, with an aspect ratio of
5:1.

==================================  ===============  ======================================
quantity                            value            derivation
==================================  ===============  ======================================
cell area, synthesized              8,728 um2        sum of the cells' LEF areas
macro area                          6,320 um2        8 x 16.72 x 42 + 2 x 8.36 x 42
core area, target                   28,938 um2       (8,728 + 6,320) / 0.52
core height                         76.14 um         sqrt(28,938 / 5), rounded to two rows
core width                          380.16 um        28,938 / 76.14, rounded to 0.432 um
core area                           28,945 um2       380.16 x 76.14
core margin                         2.16 um          on all four sides
die                                 384.48 x 80.46   core plus the margins
==================================  ===============  ======================================

The core edge and the macros sit on multiples of 2.16 um in y. That is a
whole number of rows (0.27 um) and of M4 tracks (0.048 um), so every SRAM pin,
which is on M4, lands on a track. In x the macros snap to 0.432 um, a whole
number of placement sites (0.054 um) and M5 tracks (0.048 um).

Scan replacement adds 0.073 um2 to every flop (SDFHx1 against DFFHQNx1), which
for 12,842 flops is 937 um2, or 3.2 points of utilization. Taps, port buffers
and repair bring the placed design to 57%.

Regions and macros
==================

Each region of the strip gets a width for its own cells at the block's mean
density in the free core area, plus the width of its banks. The mean density
is the cell area over the core area less the macros,
8,728 / (28,945 - 6,320) = 0.39, and the region widths then add up to the
core width.

==========  ======================  ===============  ==================  =======
region      units                   cells (um2)      x (um)              fenced
==========  ======================  ===============  ==================  =======
west        ingress, CORDIC,        664              2.2 to 24.8         yes
            dispatcher
lane 0      ``u_lane[0]``           1,564            24.8 to 96.4        no
lane 1      ``u_lane[1]``           1,564            96.4 to 168.1       no
middle      controller, registers,  801              168.1 to 195.4      no
            clocks and resets
lane 2      ``u_lane[2]``           1,561            195.4 to 267.0      no
lane 3      ``u_lane[3]``           1,561            267.0 to 338.6      no
statistics  ``u_stats``             858              338.6 to 377.1      no
east        merge, egress           154              377.1 to 382.3      yes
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

Pins
====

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

``clk`` and ``cfg_clk`` enter at the centre of the north edge, next to the
clocks-and-resets unit, which holds the test clock mux of the configuration
domain. In functional mode ``test_mode`` is held low and the mux passes
``cfg_clk``. In shift and capture it passes ``clk``, so the whole block runs
on the test clock.

The clock tree stage follows placement and is not part of the flow yet. It
is to build both trees from the north centre to the same insertion delay,
because every path between the domains is timed as an ordinary synchronous
path. The ``clk`` tree is to run as a trunk west and east along the rows
above the banks. The SRAM clock pins are to be taken off the tree before it
is built and hung on the register tree afterwards, so that each bank is
clocked with the flops around it and not on a separate macro branch. The
clock gates, one to a pipeline stage, belong low in the tree, because the
stall reaches their enables late in the cycle and the enable is timed to the
gate's own, earlier, clock. Until then, placement and its repair time the
design with ideal clocks.

Scan
====

Every flop is replaced by the scan flop of the same drive at the start of
placement, and the chains are stitched by position after global placement.
Chains keep to one clock domain, so that no shift path runs between the two
trees: the 307 flops of the configuration domain form one chain, and the
12,535 flops on ``clk`` form the other fifteen. Each domain's flops are sorted
west to east and cut into equal shares, and each chain runs down and up
columns 6 um wide, from its ``scan_in`` pin to its ``scan_out`` pin on the
north edge above its two ends. A chain never ends on a flop that takes its
data straight from an input pin, since that would load the first stage
behind the pin.

The scan flops' enables are driven from ``scan_en`` through a buffer tree
that is built with the rest of the design rule repair after placement.
``scan_en`` stays a timed input in functional mode, with the budget of the
video input, so that the tree and the shift paths are timed and repaired in
the functional constraints.

============  ======  ==============  =================
chains        flops   domain          length
============  ======  ==============  =================
0 to 6, 8 to  12,535  ``clk``         835 or 836 flops
15
7             307     ``cfg_clk``     307 flops
============  ======  ==============  =================

Checks
======

``make check-floorplan`` holds the placed layout and the flow settings to this
plan: the 5:1 outline and the 52% start, the order, orientation and
keep-outs of the banks, the units inside the two end fences, the pin edges
and layers, the supply pins on M8 and M9, the routing layers, and the chains
traced from every ``scan_in`` to its ``scan_out`` through every scan flop,
with the scan enable tree. Any failure, or a check that cannot run, makes it
fail.
