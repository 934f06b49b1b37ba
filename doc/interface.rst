===========================
VENCE-GMC interface
===========================

This is what is seen at the ports and registers of ``vence_gmc``, written so
that the block can be verified from it. Arithmetic and timing of the pixel
path are in *VENCE-GMC specification*.

Ports
=====

=======================  =====  =====  =========  =============================================
port                     dir    width  clock      meaning
=======================  =====  =====  =========  =============================================
``clk``                  in     1                 main clock, period by grade (see Clocks)
``cfg_clk``              in     1                 configuration clock, ``clk`` / 2, rising edges
                                                  aligned with ``clk``
``rst_n``                in     1      clk        synchronous reset of the ``clk`` domain
``s_axil_aresetn``       in     1      cfg_clk    synchronous reset of the ``cfg_clk`` domain
``s_axis_tdata``         in     36     clk        {I[35:24], Ct[23:12], Cp[11:0]}
``s_axis_tvalid``        in     1      clk
``s_axis_tready``        out    1      clk        flop output
``s_axis_tuser``         in     1      clk        start of frame, on the first pixel
``s_axis_tlast``         in     1      clk        end of line, on the last pixel of each line
``m_axis_tdata``         out    36     clk        {I', Ct', Cp'}
``m_axis_tvalid``        out    1      clk
``m_axis_tready``        in     1      clk        registered at the port
``m_axis_tuser``         out    1      clk        as received with the pixel
``m_axis_tlast``         out    1      clk        as received with the pixel
``s_axil_awaddr``        in     12     cfg_clk
``s_axil_awvalid``       in     1      cfg_clk
``s_axil_awready``       out    1      cfg_clk
``s_axil_wdata``         in     32     cfg_clk
``s_axil_wstrb``         in     4      cfg_clk    byte enables
``s_axil_wvalid``        in     1      cfg_clk
``s_axil_wready``        out    1      cfg_clk
``s_axil_bresp``         out    2      cfg_clk    OKAY (0) or SLVERR (2)
``s_axil_bvalid``        out    1      cfg_clk
``s_axil_bready``        in     1      cfg_clk
``s_axil_araddr``        in     12     cfg_clk
``s_axil_arvalid``       in     1      cfg_clk
``s_axil_arready``       out    1      cfg_clk
``s_axil_rdata``         out    32     cfg_clk
``s_axil_rresp``         out    2      cfg_clk    always OKAY
``s_axil_rvalid``        out    1      cfg_clk
``s_axil_rready``        in     1      cfg_clk
``scan_en``              in     1      clk        0 in functional mode
``test_mode``            in     1      clk        0 in functional mode
``scan_in``              in     16     clk        scan chain inputs
``scan_out``             out    16     clk        scan chain outputs
=======================  =====  =====  =========  =============================================

Ct and Cp are offset binary: code 2048 is neutral. All AXI4-Stream and
AXI4-Lite rules apply. In particular the block never waits for ``tready``
before it raises ``m_axis_tvalid``, and it works with a receiver that waits
for ``m_axis_tvalid`` before it raises ``m_axis_tready``.

Video stream
============

Every accepted pixel leaves exactly once, in order, with its ``tuser`` and
``tlast``. ``m_axis_tdata`` is the compressed pixel that the model gives for
the pixel, the table and the active parameter set (see below). With
``m_axis_tready`` high and no frame hold the latency is exactly 45 cycles from
acceptance to transfer, and sustained throughput is 0.8 pixels per cycle in
the four-engine part and 0.6 in the three-engine derivative.

``s_axis_tready`` is low while ``rst_n`` is asserted or its reset pipeline is
active, while the ingress is held at a frame boundary (``STATUS[2]``), while a
table window is open, and in the calendar's non-admitting positions, five of
every 25 in the part and ten in the derivative.

Registers
=========

The register file is on ``cfg_clk``. Registers are decoded by word address
(``addr[11:2]``); ``addr[1:0]`` is ignored. Addresses not listed read as zero
and ignore writes, with OKAY. Writes honour ``wstrb`` byte by byte. Reserved
bits read as zero. Writes to read-only registers are ignored with OKAY. A row
write refused with SLVERR leaves ``TABLE_ADDR`` unchanged, and
``TABLE_DATA_HI`` takes the written data as for any write. A read returns the
register as it stood in the ``clk`` cycle before the edge at which
``s_axil_rvalid`` rises.

``FRAME_LINES`` is sampled when the first pixel of a frame is admitted. Every
write to ``FRAME_LINES`` makes the next frame that starts a scene cut, whatever
the value and the byte strobes, even a write that leaves the value unchanged.
That frame has no valid predecessor, ``FRAME_DIFF`` reads 0 for it, and at its
end every strength is set to its target. The line count can therefore be
raised or lowered in mid-stream without a reset, and a frame never compares
its block means with statistics words that its predecessor did not write.

Exact timing of a ``FRAME_LINES`` write:

* The write takes effect at the ``cfg_clk`` edge at which ``s_axil_bvalid``
  rises for it.
* A frame starts at the ``clk`` edge at which its first pixel is admitted.
  That is the edge at which the pixel is accepted, or, if a stall holds it in
  the skid, the first edge after the stall. A pixel with ``tuser`` that cuts a
  frame short is accepted but held in the skid until its frame is released,
  and it is admitted at the first admitting calendar position after its
  frame is released, where ``s_axis_tready`` rises again unless that pixel
  completes a frame by itself. A write that takes effect while it waits
  applies to its frame.
* A frame that starts at the edge where the write takes effect, or earlier,
  samples the old value and is not a scene cut on account of the write. The
  write then applies to the next frame.
* A frame that starts one ``clk`` cycle or more after the write takes effect
  samples the new value and is the scene cut. Several writes before it make
  one scene cut, with the last value. ``rst_n`` leaves a pending write in
  place, and the first frame after ``rst_n`` has no valid predecessor anyway.
* ``STATUS[0]`` falls one ``clk`` cycle after the scene cut starts, so a read
  whose ``s_axil_rvalid`` rises two or more ``clk`` cycles after that start
  returns 0.

A reset of the configuration domain returns ``FRAME_LINES`` to 2160 and counts
as a write as well. Let R1 and Rk be the first and the last ``cfg_clk`` edges at
which the reset acts (see Resets). Every frame that starts at a ``clk`` edge from
one cycle before R1 to one cycle before Rk is a scene cut, and so is the first
frame that starts after that. A frame that starts at R1 or earlier still
samples the old value.

=========  =================  ======  =============  ==============================================
offset     name               access  reset          fields
=========  =================  ======  =============  ==============================================
0x000      ``ID``             RO      see below      block identifier
0x004      ``STATUS``         RO      0              [0] previous-frame-valid, [1] ``clk`` domain in
                                                     reset (1 in a read whose ``s_axil_rvalid`` rises
                                                     at an edge at which ``rst_n`` acts), [2] ingress
                                                     held at a frame boundary (from reset, from the
                                                     admission of a frame's last pixel or the
                                                     acceptance of a ``tuser`` pixel that cuts it,
                                                     and while a table request or a new first set
                                                     holds the ingress before a frame starts, until
                                                     the next frame is released; 1 in a read whose
                                                     ``s_axil_rvalid`` rises two or more ``clk``
                                                     cycles after that admission or acceptance),
                                                     [31:16] count of complete frames since
                                                     ``rst_n`` (wraps)
0x008      ``TABLE_CTRL``     RW      0              [0] REQUEST (write 1 to request a window; reads
                                                     1 until one ``cfg_clk`` cycle after the window
                                                     opens, so one read can return REQUEST and OPEN
                                                     both set), [1] OPEN (RO), [2] COMMIT (write 1 to
                                                     close an open window; reads 0)
0x00C      ``FOCUS``          RW      2048           [11:0] focus lightness If
0x010      ``FRAME_LINES``    RW      2160           [11:0] lines in a complete frame
0x014      ``STRENGTH_INIT``  RW      128            [7:0] strength of every sector in the first frame
0x018      ``ALPHA``          RW      0x0000C020     [7:0] ALPHA_STILL, [15:8] ALPHA_MOTION
0x01C      ``DIFF_GATE``      RW      0x00010000     block difference up to which ALPHA_STILL is used
0x020      ``CUT_LEVEL``      RW      0x00100000     block difference above which a frame is a scene cut
0x024      ``EXCESS_SHIFT``   RW      16             [4:0] shift of the excess sum into a target
0x030      ``TABLE_ADDR``     RW      0              [8] bank (0 even, 1 odd), [7:0] row address
0x034      ``TABLE_DATA_LO``  RW      0              row bits 31:0
0x038      ``TABLE_DATA_HI``  RW      0              [27:0] row bits 59:32; a write commits the row
                                                     and increments ``TABLE_ADDR`` (9 bits, wraps)
0x040      ``FRAME_DIFF``     RO      0              block difference D of the last complete frame
0x080+4s   ``EXCESS[s]``      RO      0              excess sum of sector s, last complete frame
0x0C0+4n   ``STRENGTH[n]``    RO      *              active strengths of sectors 4n..4n+3, one per
                                                     byte, low byte first
=========  =================  ======  =============  ==============================================

``ID`` reads 0x474D4331 ("GMC1") in the four-engine part ``vence_gmc`` and
0x474D4333 ("GMC3") in the three-engine derivative ``vence_gmc_e3``. Writes
to it are ignored, and every other register behaves the same in both parts.

The first frame after ``rst_n`` uses ``FOCUS``, and ``STRENGTH_INIT`` in every
sector, as they stand when it starts. A write to either takes effect at the
``cfg_clk`` edge at which ``s_axil_bvalid`` rises for it, and the first frame
uses it if it takes effect four or more ``clk`` cycles before that frame's
first pixel is accepted, and not if it takes effect later. A write that
changes either register before the first frame holds the ingress
(``STATUS[2]``) for about 26 cycles while the set is sent to the lanes again,
or, with a table window open, from COMMIT on. A change that lands while the
set is being sent (after ``rst_n``, after COMMIT, or after an earlier change)
sends it once more before the ingress is released, which makes the hold up to
about 50 cycles. Before the first frame a configuration reset counts as a
write of both registers at R1 (see Resets).

``STRENGTH[n]`` reads ``STRENGTH_INIT`` in every byte after ``rst_n`` until the
first frame's update becomes active. After a write to ``STRENGTH_INIT`` before
the first frame with no window open, a read whose ``s_axil_rvalid`` rises 42
or more ``clk`` cycles after the write takes effect returns the new value, or
25 or more if no set is being sent when the write takes effect. A
new set becomes active after any table window has closed (for a request that meets the release of a held frame, see
Where requests meet) and before the ingress releases the next frame, so once
``STATUS[2]`` reads 0 ``STRENGTH`` reads the set that the next frame uses.
``FRAME_DIFF``, ``EXCESS`` and ``STRENGTH`` are each updated in one ``clk``
cycle, so every read returns one frame's value, but two reads can straddle an
update. Read ``STATUS[31:16]``
before and after to tell.

Where requests meet
===================

==============================================  ==================================================
case                                            outcome
==============================================  ==================================================
AXI4-Lite read and write of one register in     The read returns the value before the write.
the same cycle
Write address before write data, or the         Both orders are accepted; the write takes effect
reverse                                         when both have been received, and ``bvalid``
                                                rises one ``cfg_clk`` cycle after the edge at
                                                which the later of the two was taken (for
                                                ``TABLE_DATA_HI``, once the row is written). One
                                                write and one read are outstanding at most;
                                                ``bvalid`` and ``rvalid`` hold until taken.
Table row write with no window open             Dropped, answered SLVERR. The table is unchanged.
Table row write in a window                     Written to every lane before ``bvalid``.
Table window requested in mid-frame             Opens at the next frame boundary; the current
                                                frame finishes on the old table.
Strength update against a frame start           The next frame's first pixel waits until the
                                                update has reached every lane; the new set is
                                                active from that pixel on.
``FOCUS`` or ``STRENGTH_INIT`` written before   The first frame uses the new value if the write
the first frame after ``rst_n``                 takes effect four or more ``clk`` cycles before
                                                its first pixel is accepted, and the old one
                                                otherwise (see Registers).
``FOCUS`` or any filter register written in     Sampled at the end of the frame; the current
mid-frame                                       frame is unaffected.
``FRAME_LINES`` written against a frame start   The frame samples the new value and is a scene
                                                cut only if it starts one ``clk`` cycle or more
                                                after the write takes effect; otherwise the next
                                                frame is (see Registers).
``FRAME_LINES`` written twice before a frame    One scene cut, with the last value.
starts
``FRAME_LINES`` written in a table window       The frame that COMMIT releases is the scene cut.
Statistics read against its update              Each register changes in one cycle; see above.
Table window requested while a held frame is    A request that takes effect from 24 cycles
released                                        before ``STATUS[2]`` falls until that frame's
                                                first pixel is admitted opens the window before
                                                that frame, with the new set already active, or
                                                after that frame. The order is free.
COMMIT with no window open                      Ignored.
REQUEST written while a window is open          Ignored; with COMMIT in the same write, the
                                                window closes.
==============================================  ==================================================

Clocks
======

The block has two speed grades, which differ in their clocks alone. What is
seen at the ports and registers counts in cycles and is the same at both.

=========  ========  ===========
grade      ``clk``   ``cfg_clk``
=========  ========  ===========
1.125 GHz  0.889 ns  1.778 ns
1.25 GHz   0.8 ns    1.6 ns
=========  ========  ===========

``cfg_clk`` can be stopped while the registers are not in use, as a clock gate
in the chip would stop it. It must stop low and restart with a rising edge at
a rising edge of ``clk``, in the phase that it had before, because the paths
between the two domains are timed with the edges aligned. A gate on the
divide-by-two does both. While ``cfg_clk`` is stopped the registers keep their
values and the pixel path runs on with them, strength updates included. No
``s_axil`` output changes, and a transfer that the master presents in the
meantime waits at the port and completes once after the restart.

The pixel path waits for the configuration domain only at a table window,
which holds the next frame until COMMIT. Stop ``cfg_clk`` only while no window
is requested or open.

In test mode the configuration domain runs on ``clk`` and every clock gate is
open, for scan shift and capture, and ``cfg_clk`` is not used. An AXI4-Lite
transfer then works only with the write address and data taken at one edge
and ``s_axil_rready`` high when ``s_axil_rvalid`` rises, and the pixel path is
not usable.

Resets
======

=====================  =============  ===================================================================
reset                  min. length    effect
=====================  =============  ===================================================================
``rst_n``              8 ``clk``      Empties the pixel path and both skids, clears the statistics and
                                      previous-frame-valid, sets every strength to ``STRENGTH_INIT``, and
                                      returns the frame sequencing to "no frame started". The first
                                      frame after it takes ``FOCUS`` and ``STRENGTH_INIT`` as they stand
                                      when it starts (see Registers). Registers, tables and ``cfg_clk``
                                      logic are untouched. An open table window closes. The reset acts three cycles after the pin is sampled
                                      low; a pixel accepted before that is part of the path that is
                                      emptied. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
                                      edge at which it acts until three cycles after release. A table row
                                      write that reaches the ``clk`` domain while it is in reset is
                                      dropped with SLVERR.
``s_axil_aresetn``     4 ``cfg_clk``  Returns every read-write register to its reset value (the
                                      read-only status registers belong to the ``clk`` domain and
                                      keep their values) and drops any
                                      AXI4-Lite transfer in progress; no ready is high until three
                                      cycles after release. The reset acts three ``cfg_clk`` cycles
                                      after the pin is sampled low, so R1 is the third ``cfg_clk``
                                      edge after the first edge that samples it low, and Rk the
                                      third after the last. The pixel path runs on; values already
                                      sampled for the current frame stay in use. An open table window
                                      closes as if committed. It counts as a write to ``FRAME_LINES``
                                      (see Registers), and before the first frame after ``rst_n`` as a
                                      write of ``FOCUS`` and ``STRENGTH_INIT`` at R1.
both                   8 ``clk``      Both of the above.
=====================  =============  ===================================================================

A reset pulse shorter than the minimum may leave a handshake between the two
domains half done and is not allowed.
