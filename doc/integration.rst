=================
Integration notes
=================

VENCE-GMC is delivered as a hardened block for one channel of the converter.
The chip carries four copies, each between its channel's tone mapper (north)
and the next channel's converter (south). This page is what the chip top needs
to place, connect, time and program one copy.

Hand-off views
==============

``make handoff`` builds every view from the routed database into
``build/vence_gmc/handoff/``.

=============  ====================================================================
view           content
=============  ====================================================================
GDS            ``vence_gmc.gds``, with the standard cells' layout; the ten SRAM
               macros are empty references, since the kit ships no layout for
               them, and the chip's GDS merge fills them
LEF            ``vence_gmc.lef``, abstract with pins and obstructions
Liberty        ``vence_gmc_{ss,tt,ff}.lib``, one timing view per corner, each written
               in a session of its own and from constraints without the port driving
               cell, so that no corner inherits another's clock-to-output
Netlist        ``vence_gmc.v``, the routed netlist with scan
SPEF           ``vence_gmc.spef``; the kit has one set of extraction rules, so one
               file serves every corner
SDC            ``vence_gmc.sdc`` (functional), ``vence_gmc_shift.sdc`` and
               ``vence_gmc_capture.sdc`` (test), and ``vence_gmc_views.sdc``, the
               functional constraints without the port driving cell, from which
               the Liberty views were written
=============  ====================================================================

Outline and pins
================

The outline is a rectangle of about 5:1 with its long edges north and south.
Video enters on the west edge and leaves on the east edge. The AXI4-Lite port,
both clocks and both resets sit in the middle of the north edge. The scan pins
are spread along the north edge, each chain's pair above the part of the strip
that it covers. Supply pins are the M8 and M9 straps. Signals use M1 to M7, so
the top can cross the block on M8 and M9 only between the straps.

Clocks
======

``clk`` and ``cfg_clk`` must come from the same source, with ``cfg_clk`` the
divide-by-two and its rising edges aligned with ``clk`` at the block's pins.
The AXI4-Lite master runs on the same ``cfg_clk``. The block has no divider
and no synchronizer, and its two trees are built to the same insertion delay,
so the top balances both clock pins to one arrival.

Resets
======

Both resets are synchronous and active low. Hold ``rst_n`` for at least 8
``clk`` cycles and ``s_axil_aresetn`` for at least 4 ``cfg_clk`` cycles. Either
may be pulsed alone; what each does is in the interface specification,
section Resets.

Programming sequence
====================

1. Release both resets. Set ``FRAME_LINES`` and ``FOCUS``, and the filter
   registers if the defaults do not suit.
2. Write 1 to ``TABLE_CTRL.REQUEST``, wait for ``TABLE_CTRL.OPEN``, write the
   512 rows (``TABLE_ADDR`` once, then ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``
   for each row), then write 1 to ``TABLE_CTRL.COMMIT``.
3. Start the video. A new table later follows the same sequence; the window
   opens at the next frame boundary and holds the next frame until COMMIT.

Test
====

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at up to
250 MHz; ``cfg_clk`` is not used, because the configuration domain is moved
onto ``clk``. For capture, ``scan_en`` falls and ``test_mode`` stays 1. There
are 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The chains invert where
the kit's scan flop has only an inverted output, so the test program must use
the chain order and polarity that the flow writes with the netlist.
