================================================================
signoff-8: release 1.1, the FRAME_LINES ECO on release 1.0, PASS
================================================================

Release 1.1 lets the host change ``FRAME_LINES`` in mid-stream: every write
to it, and a configuration reset, makes the next frame a scene cut
(interface specification, section Registers). It is a metal-only ECO on the
routed database of release 1.0, made from the spare cells that release
placed for this.

``make signoff SIGNOFF_ARGS=--record`` at commit ``c10254b`` from a clean
build folder took 21 min 58 s. It rebuilt release 1.0 and checked its final
DEF against the released one (MD5 ``324e0e93...``, equal), applied
``eco/frame_lines.patch`` to a copy of the sources, synthesized that copy
for the proof, ran the ECO stage on the release database, wrote the hand-off
views from the result and ran the sign-off on ``signoff/vence_gmc_eco.toml``
and the project's own checks. The release 1.1 final DEF and GDS have MD5
``1c0bdd1f...`` and ``66dabb50...``.

The run's lines::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS vence_gmc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FLOORPLAN CHECK PASSED
    STALL AND BROADCAST PASSED
    PASS  SLVT share 0.0% (0 of 73287 cells, limit 28%)
    XCHECK PASS
    SCAN SHIFT PASS: 16 chains, 12776 flops, 1689 shift cycles
    make signoff: PASSED

The ECO
=======

The stage (``flow/frame_lines_eco.tcl``) finds what it connects to by query:
the register file's decode of a write to ``FRAME_LINES`` (the one net within
two cells of every ``FRAME_LINES`` flop's D pin that feeds no other
register's load logic, here ``u_regs._0898_``), and the outputs of the
configuration reset, admit and frame-started registers and the next state of
previous-frame-valid by register name. It then takes, for each cell of the
change, the nearest free spare of that kind, moves the cell's inputs from
its tie net to the logic, and routes every changed net again, tie nets
included (incremental global route, then detailed route). No cell is added,
removed or moved. It used 15 of the 552 free spare cells:

==========  =====  ==========================================================
region      cells  use
==========  =====  ==========================================================
middle      4      write-decode copy flop, write-landed NOR2, frame-started
                   inverter, previous-frame-valid NOR2
lane 1      9      lines-written flop, first-admit NOR2 and its inverter,
                   kept and idle NOR2s, next-state NAND2, predecessor-lost
                   NOR2, two buffers that delay the configuration reset
west        1      buffer that drives the admit flop's output to lane 1
lane 2      1      inverter of the old previous-frame-valid next state
==========  =====  ==========================================================

The two configuration-reset buffers keep the new ``cfg_clk`` to ``clk`` path
from lowering the release's clock skew budget: without them that path had
21.9 ps of hold at FF, under the 28.6 ps that the integration notes give the
top. The stage's record, ``build/vence_gmc_eco/frame_lines_eco.txt``, lists
each spare with its cluster, kind and function, and the 28 changed nets.

Sign-off's ``frozen`` check compared the final layout with the rebuilt
release 1.0 one::

    pass ports: 0 changes          pass placement: 0 changes
    pass base_layers: 0 changes    pass clock_tree: 0 changes
    pass pins: 0 changes           pass pin_order: 0 changes
    pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28

``equiv`` proved the ECO's netlist against the patched RTL synthesized
afresh, and ``rtl`` against the patched RTL itself (682 of 38,906 compare
points, in the compressor's multipliers, rest on random runs, as in
release 1.0).

Before and after
================

=================================  ==================  ==================
figure                             release 1.0         release 1.1
                                   (``signoff-6``)     (``signoff-8``)
=================================  ==================  ==================
setup, func, SS                    +27.3 ps            +27.5 ps
setup, func, TT / FF               +168.4 / +242.2     +168.0 / +241.9
hold, func, SS / TT / FF           +39.6 / +24.2 /     +39.6 / +23.7 /
                                   +14.7 ps            +14.4 ps
hold, shift and capture, FF        +10.6 ps            +11.0 ps
setup, shift and capture, SS       +2,494 ps           +2,494 ps
clock skew / port skew             38.7 / 24.4 ps      39.4 / 25.1 ps
crossing slack, setup SS           311.4 / 95.2 ps     310.7 / 95.2 ps
(clk to cfg_clk / back)
crossing slack, hold FF            36.4 / 28.6 ps      36.7 / 28.6 ps
placed cells / utilization         73,287 / 60.1%      73,287 / 60.1%
wire length                        418,579 um          419,143 um
IR drop, VDD                       1.33%               1.33%
power, workload, TT                74.0 mW             74.0 mW
bench line / branch coverage       99.6 / 98.9%        99.6 / 98.9%
mutants, all / control             30 of 30 / 19 of    30 of 30 / 19 of
                                   20                  20
=================================  ==================  ==================

Our own extraction in the ECO stage read the same worst slack before and
after the change (setup +24.6 ps, hold +16.3 ps), since no worst path passes
through it. The ECO's own endpoints have 245 ps of setup or more at SS and
43 ps of hold or more at FF. The stall and broadcast slacks per lane are
unchanged (438.4, 413.5, 479.4, 467.1 ps and 517.7, 497.3, 495.1,
504.5 ps).

Worst paths
===========

The five worst setup paths, ``func`` at SS, and the five worst hold paths at
FF over all modes, from the sign-off's ``timing/*/setup.rpt`` and
``hold.rpt``. Depth counts the cells on the data path, buffers included.

=======  =====  ========================================  ==========================================
slack    depth  startpoint                                endpoint
=======  =====  ========================================  ==========================================
+27.5    13     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[10]``
+30.3    14     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[8]``
+31.9    19     ``u_lane[3].u_compress.square_2[2]``      ``u_lane[3].u_compress.correction_3[6]``
+34.5    13     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[9]``
+34.6    20     ``u_lane[1].u_compress.scaled_4[18]``     ``u_lane[1].u_compress.cp_5[10]``
+11.0    4      ``s_axil_awaddr[4]`` (port, capture)      ``u_regs.aw_word[2]``
+11.5    4      ``s_axil_araddr[5]`` (port, capture)      ``u_regs.ar_word[3]``
+11.5    4      ``s_axil_wdata[14]`` (port, capture)      ``u_regs.w_data[14]``
+13.5    3      ``s_axil_wdata[11]`` (port, capture)      ``u_regs.w_data[11]``
+13.6    3      ``s_axil_awvalid`` (port, capture)        ``u_regs.aw_full``
=======  =====  ========================================  ==========================================

The testbench
=============

The ``frames`` run of the 1.1 bench writes ``FRAME_LINES`` between 100 and
160 lines in mid-stream, so that a raised frame reaches a block row that its
predecessor did not write, and writes it at every offset from four cycles
before to four cycles after a frame's first pixel, with new and unchanged
values, byte strobes of 0 and two writes before one frame start. Every
output pixel and register read is compared with the model. On the release
1.0 RTL it fails at the first ``STATUS`` read of the first raised frame::

    BENCH FAIL read 0x004: expected 0x00020000 (mask 0xffff0007), got 0x00020001 (cycle 46341, test frames)

and ``reset_cfg`` and ``reset_both`` fail on 1.0 as well. On the 1.1 RTL and
on both 1.1 netlists (sign-off ``gatesim``, 24 of 24) every run passes.

Not checked
===========

The sign-off's mutant draw took no mutant from the new logic, so seven were
made by hand in scratch copies of the RTL. Five were caught (the flag set a
cycle early or late, never cleared, or without the configuration-reset
term). The clear of previous-frame-valid delayed by one cycle survived at
first, and the ``STATUS`` read two cycles into a cut, added after it, now
catches it ("expected 0x00340000 ..., got 0x00340001 (cycle 68307, test
frames)"). One survives: the priority of that clear against the end of a
frame swapped. The two differ only when a frame starts while the statistics
unit is still closing the previous one, which the frame hold never lets
happen, so no input sequence reaches the ports with it.

The two flops of the change are outside the scan chains, so scan does not
test the change's 13 gates. ASAP7 has no antenna rules, and the SRAM figures
are typical-only estimates, as for release 1.0.
