=========================
VENCE-GMC specification
=========================

VENCE-GMC compresses out-of-gamut colours in one 4K channel of the HDR
converter. Pixels arrive as BT.2100 ICtCp, 12 bits per component, at up to one
per cycle. Each pixel is moved along its constant-hue line toward a focus point
on the neutral axis until it lies inside the target gamut, with a soft knee
whose strength is set per hue sector and follows the content from frame to
frame. Pixels leave in order on the same kind of stream. The block is
hardened flat on ASAP7 in two parts built from the same sources. The part
``vence_gmc`` has four engine lanes, and one layout serves two speed grades,
with ``clk`` at 1.125 GHz or at 1.25 GHz. The derivative ``vence_gmc_e3`` has
three lanes, its own shorter outline, and runs at 1.125 GHz only (see Engine
count below).

This document is the plan of record. Ports and registers are in *VENCE-GMC
interface*, the floorplan and clocking in *VENCE-GMC floorplan and clocking*.
The Python reference model in ``model/`` is the bit-exact reference for
everything in the section Arithmetic below.

Data flow
=========

========================  ======================  ==================================================
unit                      module                  function
========================  ======================  ==================================================
ingress                   ``gmc_ingress``         AXI4-Stream sink, two-entry skid, admission
                                                  calendar, frame synchronization
CORDIC                    ``gmc_cordic``          (Ct, Cp) to 12-bit hue and 12-bit chroma, 7 cycles
dispatcher                ``gmc_dispatch``        deals admitted pixels to the lanes over the pixel bus
engine lane (x N)         ``gmc_engine``,         boundary search on the lane's own two banks,
                          ``gmc_compress``        then the soft-knee compressor
merge, egress             ``gmc_merge``,          collects lane results in order, two-entry output
                          ``gmc_egress``          skid, AXI4-Stream source, stall register
statistics                ``gmc_stats``           per-sector excess, 128x128 block means, block
                                                  difference, two 256x32 banks
controller                ``gmc_control``         strength filter, parameter broadcast, frame and
                                                  table-window sequencing
configuration             ``gmc_regs``            AXI4-Lite slave and registers on ``cfg_clk``
clocks and resets         ``gmc_clock_reset``     test clock mux, reset pipelines
========================  ======================  ==================================================

Wrappers: ``gmc_clock_gate`` (ICG cell with test enable), ``gmc_clock_mux``,
``gmc_sram_256x64`` (``fakeram_256x64`` with its read-data registers) and
``gmc_sram_256x32`` (``fakeram7_256x32`` likewise). The top's parameter
``NUM_ENGINES`` (N) is 4 in the part and 3 in the derivative.

Latency and admission
=====================

Latency from the edge at which a pixel is accepted at ``s_axis`` to the edge
at which it is transferred at ``m_axis`` is exactly 45 cycles when
``m_axis_tready`` stays high and the pixel is not held for frame
synchronization. The specification's limit is 47.

==================================  ======
stage                               cycles
==================================  ======
ingress register                    1
CORDIC                              7
dispatch and pixel bus out          2
engine entry and five passes        26
compressor                          6
pixel bus back and merge            2
output register                     1
total                               45
==================================  ======

Admission follows a fixed calendar of 25 positions that advances by one on
every cycle in which the pipeline is not stalled. Positions 0 to 5N-1 admit
one pixel each, to lane ``p mod N``, and the remaining 25-5N positions admit
none, in one run at the end. With four engines, positions 0 to 19 admit and a
lane receives pixels at positions e, e+4, e+8, e+12 and e+16. With three,
positions 0 to 14 admit, positions 15 to 24 are idle, and a lane receives
pixels at e, e+3, e+6, e+9 and e+12. Either way the five pixels of a lane
fall in five different phases of its five-cycle loop, each phase is free
again exactly 25 cycles later, and pixels reach a compressor at least three
cycles apart. Throughput is 5N/25 pixels per cycle whatever the arrival
pattern (0.8 for the part, 0.6 for the derivative), and no pixel ever waits
inside the block. A calendar
position with no pixel to admit stays empty. (A first-free-slot rule was
rejected because it locks at 4 pixels per 6 cycles after some gapped arrival
patterns.)

``s_axis_tready`` is a flop output. It is high in a cycle when the ingress will
admit a pixel accepted in that cycle at the next admitting position without
delay, and the two-entry skid takes a pixel that was accepted just as a stall
or a frame hold began. The calendar position at the dispatcher is the
ingress's, eight cycles later; the lane number travels with the pixel.

Stall
=====

``m_axis_tvalid && !m_axis_tready`` is registered at the east edge, and the
registered value is the stall for the whole block. In a stalled cycle no
pixel-path register, calendar position, slot or table read moves, and the
statistics unit takes no pixel (its own pipeline finishes the pixels that it
already has). Only the read-data side registers described below may load. The egress skid
holds the pixel that was already in the output register and the one that
arrived at the edge when the stall was registered, so two entries suffice. An
empty output never stalls the pipeline, so a receiver that waits for
``tvalid`` before raising ``tready`` is served.

Engine lane
===========

Each lane holds up to five pixels, one per phase of its five-cycle loop. A
pass is: address, SRAM read, read-data register and lightness interpolation,
hue interpolation and compare, next parameter. A pixel makes five passes (the
cusp pass and four halving steps), 25 cycles, plus an entry register, so it
leaves the engine 26 cycles after it entered and goes straight into the
lane's compressor, which has 6 pipeline stages and accepts a pixel in any
cycle.

Read data at a stall. The macro drives X on every edge at which its chip
enable is low, so each bank has a read-data register loaded at the edge after
a read. Up to two reads are outstanding when a stall begins (one in the
read-data register, one on ``rd_out``). During a stall the read-data register
holds, a side register captures ``rd_out`` at the first stalled edge if a read
was issued at the edge before, and at the first edge after the stall the
read-data register is reloaded from the side register.

Take a read issued at an advancing edge e1. The read-data register is loaded
at the next advancing edge e2, straight from ``rd_out`` if e2 follows e1 at
once, or else from the side register, whose valid bit was set at the first
stalled edge and stays set until e2. The slot that issued the read enters
stage P at e2 and moves into stage Q at the next advancing edge e3, where Q
takes the register's value into ``q_data``. No edge between e2 and e3
advances, so the value is kept until it is used, and a reload at e3 itself
comes too late to change it.

The side valid bit gates the read-data register's clock and does not select
its data. A bit that is wrongly high (stuck at 1, for example) therefore only
adds loads at advancing edges with neither a read at the edge before nor a
side capture. Such an edge is never an e2, since a slot that enters stage P
was read at the advancing edge before it. No slot enters P there, so Q takes
nothing at the next advancing edge, and the extra value is overwritten at the
next e2 before anything uses it. In test mode every gate is open and the
register loads at every edge whatever the bit holds. No input sequence makes
such a fault visible at the ports, and the testbench has no run for it.

Table layout
============

A lane's table is held in two 256x64 banks, even hues and odd hues. The
boundary chroma B(h, l) is given for 64 hues h and 33 lightness points
l = 0..32 (I = 128 l). Points 0 and 32 are zero and are not stored.

* Address ``{h[5:1], r}``, 5 + 3 bits, in the bank of parity ``h[0]``.
* Row r holds points 4r .. 4r+4 in fields 0..4, field f at bits 12f+11:12f.
  Bits 63:60 are written as zero and ignored.
* Field 0 of row 0 holds the cusp lightness Lc of the row's own hue.
* Field 4 of row 7 holds the cusp chroma Cc of the other hue of the pair
  (h xor 1).
* When used as boundary points, field 0 of row 0 and field 4 of row 7 read as
  zero.

The cusp pass of hue h reads ``{h[5:1], 0}`` from h's bank and
``{h[5:1], 7}`` from the other bank. A halving pass at row r reads hue h and
hue h+1 (mod 64): for even h both banks at ``{h[5:1], r}``; for odd h the odd
bank at ``{h[5:1], r}`` and the even bank at ``{(h[5:1]+1) mod 32, r}``.

Arithmetic
==========

All values are integers. ``>>`` is an arithmetic shift (floor). Every
narrowing rounds half up (add half, then floor) and saturates to the target
range. The model implements exactly these steps.

CORDIC
------

::

   x0 = Ct - 2048 ; y0 = Cp - 2048
   if x0 < 0: x = -x0 << 3 ; y = -y0 << 3 ; z = 32768
   else:      x =  x0 << 3 ; y =  y0 << 3 ; z = 0
   for i in 0..11:
       if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   hue    = ((z + 8) >> 4) & 4095
   chroma = min(4095, (x * 19898 + 2**17) >> 18)

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 (the angle
of atan(2^-i) in units of 2pi/65536). The grid hue is h = hue >> 6 and the
hue fraction hf = hue & 63. The hue sector is hue >> 8.

Boundary search
---------------

The pixel lies on the line from the focus F = (If, 0) through P = (I, C) in
the (lightness, chroma) plane of its hue. A point of the line is
Q(t) = (If + t (I - If), t C), with t in units of 1/256, so t = 256 is the
pixel itself. The search finds t_b where the line leaves the gamut.

Cusp pass (estimate from the cusp triangle (0,0), (Lc, Cc), (4096, 0))::

   dI = I - If
   P1 = C * Lc ; P2 = dI * Cc ; N1 = If * Cc ; N2 = 4096 * Cc - N1
   D1 = P1 - P2 ; D2 = 4096 * C - P1 + P2
   inside(j) = (j * D1 <= 4 * N1) and (j * D2 <= 4 * N2)
   j0 = number of j in 1..8 for which inside(j) holds
   t  = 64 * j0 + 64

``inside`` is monotonic in j, so j0 is also the largest j that holds. A pixel
at the focus (dI = 0, C = 0) gives j0 = 8.

Halving pass k = 0..3, step d = 32 >> k::

   Iq = clamp(If + ((t * dI + 128) >> 8), 0, 4095)
   Cq = min(4095, (t * C + 128) >> 8)
   li = Iq >> 7 ; lf = Iq & 127 ; r = li >> 2 ; j = li & 3
   for hue g in (h, h+1 mod 64):
       a, b = field j and field j+1 of row r of hue g (zero at points 0 and 32)
       B[g] = (a * (128 - lf) + b * lf + 64) >> 7
   B = (B[h] * (64 - hf) + B[h+1] * hf + 32) >> 6
   t = t + d if Cq <= B else t - d

t_b is t after the fourth pass (4 <= t_b <= 636).

Compressor
----------

s is the active strength of the pixel's sector (0..255)::

   x = min(1023, (131072 + t_b) // (2 * t_b))   # 65536 / t_b, rounded
   w = s >> 1 ; k = 256 - w
   if x <= k:           g = 256
   else:
       if w == 0 or x >= k + 2 * w:  y = 256
       else: e = x - k ; y = min(256, x - ((e * e * INV[w] + 8192) >> 14))
       g = min(256, (y * t_b + 128) >> 8)
   I'  = clamp(If   + ((g * (I  - If  ) + 128) >> 8), 0, 4095)
   Ct' = clamp(2048 + ((g * (Ct - 2048) + 128) >> 8), 0, 4095)
   Cp' = clamp(2048 + ((g * (Cp - 2048) + 128) >> 8), 0, 4095)
   excess = max(0, x - 256)

INV[w] = (8192 + w) // (2 w), that is 4096 / w rounded, for w = 1..127. x is
the pixel's distance from the focus relative to the boundary's, in units of
1/256; the knee starts at k and reaches the boundary (y = 256) at k + 2w with
zero slope. Strength 0 is a hard clip to the boundary. The clamp of y to 256
is needed because INV is rounded: without it 112 pairs of (w, x) give 257.

Known limits of the search. The four halving steps reach only
t = 64 j0 + 4 .. 64 j0 + 124, the outer half of the cusp triangle's bracket
and a little beyond. Where a table's boundary crosses the line outside that
window, t_b stops at the window's edge, so the pixel is compressed a little
too much (crossing above) or left slightly outside (crossing below). The cusp
is taken from grid hue h alone while the boundary is blended toward h+1, which
moves the crossing for hues whose cusps differ a lot. On neutral pixels the
cusp triangle puts the crossing at t = 380 or more, so at strengths above
about 168 black and white are pulled toward the focus (I = 0 leaves as 56 at
strength 255 with the focus at 2048). A neutral pixel's CORDIC hue is 1136,
not 0; its chroma and excess are 0, so this has no effect.

Statistics and strength control
===============================

The statistics unit sees every pixel in output order, with its input I, its
sector and its excess.

* Excess: per sector, the sum of excess over the frame, saturating at
  2^32 - 1.
* Block means: block (bx, by) covers pixels x = 128 bx .. 128 bx + 127 of
  lines 128 by .. 128 by + 127, for bx < 30 and by < 17; other pixels are not
  counted. Its level is min(65535, (S + 512) >> 10), S the sum of input I
  over its pixels (12.4 format for a full block).
* Word ``15 by + (bx >> 1)`` holds block 2w in bits 15:0 and 2w+1 in bits
  31:16. Words of a frame go to one bank, and the banks swap at each frame.
  Blocks that the frame does not reach are written as zero when their row is
  written, so that both halves of every written word are defined.
* Block difference D: sum over the frame's written words of
  \|lo_cur - lo_prev\| + \|hi_cur - hi_prev\|, where prev is the same word of the
  other bank. Saturates at 2^32 - 1.

A frame starts with the first pixel admitted after reset or after a frame
boundary, whether or not it carries ``tuser``, and ``FRAME_LINES`` is sampled
then (0 means 4096). A frame is complete when ``FRAME_LINES`` lines
(``tlast``) have been admitted. A ``tuser`` pixel that arrives after any pixel
of the frame has been admitted cuts the frame short. The previous-frame-valid bit is cleared by ``rst_n``, by
a frame cut short, and by the start of a frame after ``FRAME_LINES`` was
written, and it is set by a complete frame. At the end of a complete frame the
controller updates each sector s::

   target = min(255, excess[s] >> EXCESS_SHIFT)
   cut    = (not prev_valid) or (D > CUT_LEVEL)
   if cut:  s_new = target
   else:    alpha  = ALPHA_STILL if D <= DIFF_GATE else ALPHA_MOTION
            s_new  = clamp(s_old + ((alpha * (target - s_old) + 128) >> 8), 0, 255)

prev_valid here is the bit as it stood before this frame completed. D is
defined only when prev_valid was set; ``FRAME_DIFF`` reads 0 for a frame
without a valid predecessor. ``FOCUS``, ``STRENGTH_INIT`` and the filter
registers are read by the update, which runs between the frame's last pixel
and the next frame's first; a write in that interval may or may not be seen
by it (the order is free). A frame
cut short updates nothing and leaves the strengths as they were.

The first frame after ``rst_n`` uses ``FOCUS``, and ``STRENGTH_INIT`` in every
sector, as they stand when it starts: a write that takes effect four or more
``clk`` cycles before its first pixel is accepted is used, and a later one is
not. Until that frame starts, the controller compares both registers with
the values that it last sampled for the set. On a change it holds the ingress
as for a table request, when no pixel waits in it, and sends the whole set
again with both registers sampled anew (about 26 cycles). With a table window
open the set goes out when COMMIT closes it. A change found once the set has
gone out sends it again before the ingress is released, since a pixel that
waits at the hold would otherwise be admitted with the old set. The exact cycles are in the interface
specification (Registers).

A change of ``FRAME_LINES`` changes the number of block rows that a frame
writes. After a raise, the first longer frame would compare rows that its
predecessor never wrote, so every write to ``FRAME_LINES`` makes the next frame
a scene cut. The controller keeps a lines-written flag for this. The register
file decodes the write, and the flag is set one ``clk`` cycle after the write
takes effect (a ``clk`` flop holds the decode for one cycle, and the flag is set
when the decode has just fallen), because the decode is high in the
``cfg_clk`` cycle before the register changes. It is also held set while the
configuration domain's reset is seen in the ``clk`` domain, since that reset
returns ``FRAME_LINES`` to 2160. One cycle after each frame's first pixel is
admitted, the controller takes the flag and, if it was set, clears
previous-frame-valid. That frame then completes as a scene cut with
``FRAME_DIFF`` 0. The exact cycles at the ports are in the interface
specification (Registers).

The new set (16 strengths and ``FOCUS``, sampled at the update) travels over
the broadcast bus into each lane's shadow registers and becomes active when
the next frame's first pixel is admitted. Frame N+1 therefore always uses
the set computed from frame N, and the output depends on the input stream and
the register values alone, not on timing.

Frame synchronization
=====================

The first pixel of a frame, with or without ``tuser``, is admitted only when

1. every earlier pixel has left the lanes and passed the statistics unit,
2. the strength update of a complete previous frame has reached every lane,
3. no table window is requested or open (a request that meets the release of
   the held frame may open its window before or after that frame, see the
   interface specification, Where requests meet).

Until then the ingress holds it and ``s_axis_tready`` stays low. At 4K60 the
vertical blanking hides this entirely. With no blanking the input waits about
100 to 150 cycles per frame. A pixel held in this way counts as
stalled for the latency figure.

Table loading. The host sets ``TABLE_CTRL.REQUEST``. The window opens at the
next frame boundary: at once if no pixel has been admitted since the last
frame ended (or since reset), or else when the frame in progress ends and its
pixels have drained. ``TABLE_CTRL.OPEN`` then reads 1 and no pixel is
admitted until COMMIT. The host writes rows through ``TABLE_ADDR``,
``TABLE_DATA_LO`` and ``TABLE_DATA_HI``; each row goes to the same bank and
address of all four lanes. Writing ``TABLE_CTRL.COMMIT`` closes the window and
releases the held frame, so every frame sees one whole table, unless a
configuration reset closes the window first (interface specification,
Resets). A row write with
no window open is dropped and answered with SLVERR.

Clocks, resets and modes
========================

``clk`` clocks everything but the registers. ``cfg_clk`` is the chip's
divide-by-two of the same source, rising edges aligned with ``clk`` at the
ports, and clocks ``gmc_regs``. Paths between them are ordinary synchronous
paths. There is no asynchronous input. The block has two speed grades, which
differ in their clocks alone:

=========  ========  ===========  ============  ======================
grade      ``clk``   ``cfg_clk``  pixel rate    sign-off configuration
=========  ========  ===========  ============  ======================
1.125 GHz  0.889 ns  1.778 ns     0.9 Gpixel/s  ``vence_gmc``
1.25 GHz   0.8 ns    1.6 ns       1.0 Gpixel/s  ``vence_gmc_fast``
=========  ========  ===========  ============  ======================

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain and ``s_axil_aresetn`` the ``cfg_clk`` domain. Each is registered at its
pin and passed through a two-stage pipeline, so a reset acts three cycles of
its clock after the pin falls and releases three cycles after it rises. The
minimum asserted length is 8 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``cfg_clk`` for ``s_axil_aresetn``. What each reset does alone is listed in the
interface specification.

In test, ``test_mode`` moves the configuration domain onto ``clk`` in
``gmc_clock_mux``; ``scan_en`` shifts the 16 chains. Every flop is a scan flop
and every clock gate has its test enable driven by ``scan_en | test_mode``.
The lines-written flag and the copy of the ``FRAME_LINES`` write decode are
scan flops in the chains like every other. (Release 1.1 built them from spare
flops by a metal-only change, outside the chains.)

==========  ===========  =============  ===========================================
mode        ``scan_en``  ``test_mode``   clocks
==========  ===========  =============  ===========================================
func        0            0              ``clk`` and ``cfg_clk`` of the grade
shift       1            1              ``clk`` 4.0 ns drives both domains
capture     0            1              ``clk`` 4.0 ns drives both domains
==========  ===========  =============  ===========================================

1.25 GHz grade
==============

The 1.25 GHz grade runs ``clk`` at 1.25 GHz and ``cfg_clk`` at 625 MHz,
still the chip's divide-by-two with rising edges aligned at the ports. The
block keeps its 0.8 pixels per cycle, so the pixel rate rises with the clock.
Every other requirement is the same as at 1.125 GHz, the port budgets in ps,
the uncertainty and the limits included.

Both grades use one layout. It is built against the 1.25 GHz constraints and
signed off on the same database as ``vence_gmc`` and as ``vence_gmc_fast``,
under the same mode names, so the chip can run the part at either clock.

The constraints come per grade. The clocks of each grade stand in a file of
their own (``constraints/vence_gmc_clocks.sdc`` and
``constraints/vence_gmc_fast_clocks.sdc``), and the functional budgets,
derates, case analysis and port delays are one file that both grades read
after their clocks. The shift and capture constraints are the same at both
grades.

The grade is cycle-compatible with release 1.1. Every pixel and every
register access happens at the same cycle at the ports as in release 1.1, and
the latency stays at 45 cycles, so the chip's latency compensation and its
firmware need no change. The release 1.1 testbench checks those cycles
exactly and is used unchanged. The shorter period is therefore met without
adding a cycle anywhere between the ports. Logic moves between neighbouring
stages where one of them has slack, decisions are computed a cycle early from
registered state, and deep arithmetic is restructured. The arithmetic above
stays bit-exact.

Each change below was made for a path of the work list (run record
``worklist-1``), and none moves a register across a port or adds one to a
pixel's way.

=================  ==========================================================================
module             change
=================  ==========================================================================
``gmc_ingress``    Both outcomes of a line end (the count less one, or ``FRAME_LINES`` for the
                   first line of a frame, and the last-line flag) are formed from the
                   registered count and the configuration register, so only the handshake
                   gates and ``tlast`` stand between the pins and the counter. There is no
                   copy of ``FRAME_LINES`` in the ``clk`` domain, so a write takes effect at the
                   same edge as before.
``gmc_cordic``     The half-plane turn and the first rotation share one adder per axis. The
                   second rotation of each stage forms y both ways and selects by the sign at
                   the end, and the sign of y is registered twice to split its fan-out. The
                   last rotation is folded into the output stage, which is exact because
                   \|y\| stays below 2^11 before it for every input (checked over all 2^24
                   inputs by the arithmetic unit bench).
``gmc_compress``   The knee correction and its product with t_b use radix-4 rows, with the
                   digit selects registered a stage early. (x - c) t_b is formed as
                   x t_b - c t_b, where x t_b is 65536 plus the signed low 11 bits of the
                   product, computed a stage early. The three scalings leave stage 5 in
                   carry-save form and are added in stage 6, where the focus is added to I.
``gmc_engine``     The five loop stages are rebalanced around stage M, which had the spare
                   time. The first pass's rows and both outcomes of a halving step are formed
                   in stage Q from the registered slot, so stage R only selects between
                   registered outcomes. The interpolation products use 3 C and 3 dI formed in
                   stage M. A new pixel's dI is formed in stage A. No logic moved next to the
                   bank pins, whose timing view is typical only.
``gmc_control``    The block difference is compared by tree comparators, and the excess of the
                   sector issued next is selected a cycle ahead from the next index.
=================  ==========================================================================

The engine and the compressor now read ``active_focus`` in other stages than
before (the engine in stages A and Q, the compressor in stage 6 as well).
Every stage sees the same value, because the focus changes only when a new
parameter set is activated with the lane empty, which the lane's simulation
check enforces.

LVT is the base flavour. Synthesis maps to LVT and RVT only, timed at the
1.125 GHz grade's clocks, and the layout closes the rest. SLVT goes only
on cells of paths that still fail after sizing and buffering, by a threshold
step on the global routes, and no other cell is swapped. At most 28% of the
cells may be SLVT, and ``make check-final`` counts the share on the final
layout. The power figure at each clock shows the leakage that SLVT adds. A
swapped cell is faster at the fast corner as well, so it takes hold margin.
Hold is therefore repaired after the swaps, at the fast corner, with SLVT kept
out of hold buffers, and each mode is repaired against its own constraints.

Area recovery (release 1.3)
===========================

Release 1.3 keeps the function, the cycles at the ports and both grades, and
takes back logic area and power that the 1.25 GHz work had added. Only four
kinds of change are made: register bits that are constant or never read,
decisions that were registered or computed twice, logic that only served
timing where the layout no longer needs it, and clock gates on registers that
load rarely. The release 1.1 testbench stays the referee, and no arithmetic
changes, so the reference model is untouched. The area of each change is in
run records ``area-1`` and ``area-2``, and the clock gates with their power in run record
``power-1``.

=====================  ======================================================================
module                 change
=====================  ======================================================================
``gmc_sram_256x64``    A table bank carries bits 59:0 of a row. Bits 63:60 are spare, written
                       as zero and never read, so the read-data and side registers leave them
                       out.
``gmc_engine``         The result carries the position t_b / 4 instead of t_b, whose two low
                       bits are always zero. The odd bank's address register holds only the
                       row, since the hue pair is the slot's own. 3 C and 3 dI keep only the
                       bits between the multiple's low bit and its sign, which stage P takes
                       from the slot. The back outcome of a step takes its low bits from the
                       forward one, since x + s and x - s have the same low bit. The lane's
                       active focus goes to the compressor as well. Stage R holds a slot in
                       one pass only, so a halving slot's two step outcomes and a cusp slot's
                       nine first-pass rows share the register of that pass's sums. The rows
                       are masked outside a cusp pass, and the two step rows keep their own
                       flops.
``gmc_cordic``         Each stage keeps only the bits of x and y that their values reach over
                       all 2^24 inputs: x is never negative and stays below 2^16, and y keeps
                       15, 13, 12, 10 and 8 bits after stages 1 to 5. Every sign is read from
                       the top bit of its value's width. The sign of y is held once, in the y
                       register, instead of in two further copies that split its fanout.
``gmc_compress``       The reciprocal table is indexed by the position, so it has 256 entries
                       instead of 1024, and t_b, 3 t_b and the ratio's product keep no zero
                       bits. The square's digit selects that a square can never set are gone
                       (a square is 0, 1, 4 or 9 modulo 16), the offset is 11 bits, and the
                       correction is read back from its digit selects instead of being
                       registered beside them. The focus is the engine's, which the same
                       broadcast words load at the same edge. Stage 6 adds the two rows of
                       each scaling with a plain sum instead of forming the upper half twice.
``gmc_stats``,         The block difference is 25 bits from the statistics unit to
``gmc_control``,       ``FRAME_DIFF``, which is as wide as the sum of 510 block levels gets.
``gmc_regs``           ``ALPHA`` keeps 16 flops, since its upper half always reads zero.
``gmc_control``        Clock gates on the active strengths (opened by ACTIVATE), the next
                       strengths (one gate per sector, opened by its filter result or a new
                       first set), the excess issued next (sample or issue), the frame count,
                       cut, alpha and shift (on the existing sample gate), the sampled focus
                       (sample or a new first set), the four filter stages and the broadcast
                       word.
``gmc_stats``          Clock gates on the block column, line and block row (end of a run or
                       a partial row), the touched flags, the row write sequence and its word
                       address, the block difference and the excess full flags.
``gmc_regs``           Clock gates on the configuration registers (a write, the end of a row
                       write), the write address, the write data and strobes, the read
                       address and the read data (each on its own handshake).
=====================  ======================================================================

Clock gating
------------

A register that loads once a frame or on a register write is clocked through
a ``gmc_clock_gate``, whose enable is the register's own load condition, so it
holds exactly the value that it held on the free clock in every cycle. A
synchronous reset must still reach such a register, so the enable includes
the reset, and the frame clear in the statistics unit. Registers with one load
condition share a gate. Where the load condition is the register's whole
enable, the gate also takes the place of its enable select. In all 931 flops
moved behind 30 new gates.

Two enables are not a plain load condition. The filter stages of the
controller load every cycle on the free clock, but their sources (the issue
count, the issue excess, shift, alpha and the active strengths) change only at
the end of a frame, while issuing or while broadcasting. ``filter_load``
records those cycles in a four-bit shift register, and the stages are
clocked in the four cycles after each of them, so every stage has taken its
new value before the gate closes.

The broadcast word copies the table row registers (address and data) outside
a broadcast. These change on ``cfg_clk``, so ``gmc_regs`` flags
``config_changed`` for the whole ``cfg_clk`` cycle after any register has
changed, which covers the ``clk`` edge at which the copy must load. The word is
clocked while that flag is set, during a broadcast and in the cycle after one.
``config_changed`` is an ordinary synchronous path between the clocks.

Engine count (release 1.4)
==========================

Release 1.4 adds a derivative, ``vence_gmc_e3``, for chips whose channels
carry 4K60 and no more. It is the same design with ``NUM_ENGINES`` at 3.
Three engines sustain 0.6 pixels per cycle, 675 Mpixel/s at 1.125 GHz
against the 594 MHz raster of 4K60, which leaves 13.6% of headroom. Every
pixel's result, the latency of 45 cycles, the ports, the modes, both clocks
and the register map are those of the part, except that ``ID`` reads
0x474D4333 instead of 0x474D4331, so that software can tell the two apart.
The derivative has one grade, 1.125 GHz. A chip that needs more pixels per
second uses the four-engine part.

Only the calendar follows the engine count (section Latency and admission
above). The lane tag stays two bits wide. The top accepts three and four
engines, and any other ``NUM_ENGINES`` stops elaboration, in simulation and
in synthesis, with a message that names the count (release 1.4.1;
``make engine-count``). The dispatcher flags, in simulation, a pixel tagged
for a lane that is not built. At three engines a lane receives pixels three cycles apart, which
fall in five different phases of its loop and meet the compressor's
three-cycle spacing, so no other unit changes. With four engines the
calendar elaborates as in release 1.3, whose synthesized netlist and layout
the part kept byte for byte until release 1.5 changed the controller.

``rtl/vence_gmc_e3.sv`` is generated from ``rtl/vence_gmc.sv`` by
``scripts/derive_e3.py``, which changes only the module name and the two
parameter defaults, so the two tops can never drift apart. Its testbench is
made from the release testbench by the same script, which changes only named
constants: the rate (0.6 instead of 0.8), the throughput floor (0.594 instead
of 0.792), the calendar's idle positions (10 instead of 5), the module names
and the folder of the test cases. The cases are made by the same generators
run for three engines and the derivative's ``ID``. ``stall_ratio`` is then
the measured throughput over 0.6 times the ready duty.
