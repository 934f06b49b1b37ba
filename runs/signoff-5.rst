=====================================================================
signoff-5: spare cells and the fixed outline, make signoff, PASS
=====================================================================

This run closes the block under the specification's newer limits: the
capture mode in the locked limits, the outline fixed at RTL freeze (a goal of
at most 30,840 um2 on the die area) and a goal of at least 0.792 pixels per
cycle after a gapped arrival. Three things changed since ``signoff-4``:

* The floorplan takes the die as given (383.184 x 80.46 um) instead of
  deriving it again from the synthesized area.
* 46 clusters of spare cells (598 cells, 93.2 um2, 1.07% of the synthesized
  cell area) are placed FIRM right after the taps, in every region of the
  strip (floorplan specification, section Spare cells).
* The bench has a twelfth run, ``test=cfg_clock``, which stops ``cfg_clk``
  low in mid-frame and runs the configuration domain on ``clk`` in test mode.

``make signoff SIGNOFF_ARGS=--record`` at commit ``34c602b`` removed the build
folder, rebuilt the level from synthesis to GDS and the hand-off views, ran
the whole sign-off with ``--record`` and then the project's own checks, in
18 min 43 s. The final DEF and GDS have MD5 ``e8f6a43e...`` and
``332e379c...``. The run's lines::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vence_gmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FLOORPLAN CHECK PASSED
    STALL AND BROADCAST PASSED
    PASS  SLVT share 0.0% (0 of 70574 cells, limit 28%)
    XCHECK PASS
    SCAN SHIFT PASS: 16 chains, 12776 flops, 1689 shift cycles
    make signoff: PASSED

The goals, from the same report::

    goals pass bench_pixels_per_cycle | 0.7964 (at least 0.792)
    goals pass bench_gapped_pixels_per_cycle | 0.7998 (at least 0.792)
    goals pass bench_stall_ratio | 1.0482 (at least 0.99)
    goals pass bench_latency_cycles | 45 (at most 47)
    goals pass die_area_um2 | 30831 (at most 30840)

Before and after
================

=================================  ================  ================
figure                             signoff-4         signoff-5
=================================  ================  ================
setup, func, SS                    +26.2 ps          +28.7 ps
setup, func, TT / FF               +189.1 / +255.4   +167.9 / +241.9
hold, func, FF                     +8.7 ps           +10.8 ps
hold, shift and capture, FF        +6.5 ps           +6.9 ps
setup, shift and capture, SS       +2,518 ps         +2,494 ps
clock skew / port skew             26.5 / 13.9 ps    38.6 / 24.5 ps
clock slew, insertion (SS)         32.7 / 268 ps     32.2 / 264 ps
placed cells / utilization         69,728 / 58.9%    70,574 / 59.3%
cell area                          10,551 um2        10,678 um2
wire length                        414,968 um        416,416 um
IR drop, VDD / VSS                 1.33%             1.33% / 1.20%
power, workload, TT                73.6 mW           73.8 mW
mutants caught, all / control      29 / 19           30 / 19
line / branch coverage             99.2 / 98.7%      99.6 / 98.9%
=================================  ================  ================

Setup did not get worse with the spare cells in place, since the placer
works around the FIRM clusters. Port skew rose from 13.9 to 24.5 ps, against
a limit of 44.5 ps. The latest port register is
``u_lane[1].u_bank_odd.side_valid``, clocked at 289 ps against a mean of
264 ps at SS. The clock tree now also carries the 92 spare flops.

Worst paths
===========

The five worst setup paths, ``func`` at SS, and the five worst hold paths at
FF over all modes, from the sign-off's ``timing/*/setup.rpt`` and
``hold.rpt``. Depth counts the cells on the data path, buffers included.

=======  =====  ========================================  ==========================================
slack    depth  startpoint                                endpoint
=======  =====  ========================================  ==========================================
+28.7    13     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[10]``
+31.4    14     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[8]``
+31.8    19     ``u_lane[3].u_compress.square_2[2]``      ``u_lane[3].u_compress.correction_3[6]``
+34.6    20     ``u_lane[1].u_compress.scaled_4[18]``     ``u_lane[1].u_compress.cp_5[10]``
+35.1    25     ``u_lane[0].u_compress.ratio_3[0]``       ``u_lane[0].u_compress.scaled_4[18]``
=======  =====  ========================================  ==========================================

=======  =====  ========================================  ==========================================
slack    depth  startpoint                                endpoint
=======  =====  ========================================  ==========================================
+6.9     3      ``s_axil_wdata[22]`` (port)               ``u_regs.w_data[22]``, capture and shift
+7.1     3      ``s_axil_wdata[24]`` (port)               ``u_regs.w_data[24]``, capture and shift
+7.4     3      ``s_axil_wdata[21]`` (port)               ``u_regs.w_data[21]``, capture and shift
+7.6     3      ``s_axil_awaddr[2]`` (port)               ``u_regs.aw_word[0]``, capture and shift
+7.6     3      ``s_axil_wdata[26]`` (port)               ``u_regs.w_data[26]``, capture and shift
=======  =====  ========================================  ==========================================

The clock lines of the ``clocks`` check::

    pass port_skew/func/SS/clk | 0.024469 ns (at most 0.04445), u_lane[1].u_bank_odd.side_valid$_DFFE_PP_/CLK at 0.2888, mean 0.2643; 0 of 12469 port registers over
    pass port_skew/func/SS/cfg_clk | 0.0045461 ns (at most 0.0889), u_regs.s_axil_rdata[24]$_DFFE_PP_/CLK at 0.258, mean 0.2626; 0 of 307 port registers over
    pass slew/func/TT | 32.188 ps (at most 60), u_lane[0].u_compress.square_2[13]$_DFF_P_/CLK; 0 of 12868 pins over
    pass port_skew/shift/SS/clk | 0.010596 ns (at most 0.2), u_stats.g_block[9].sum[4]$_DFF_P_/CLK at 0.2749, mean 0.2643; 0 of 266 port registers over

The clock skew over all registers is 38.6 ps at SS.

Stall and broadcast slack per engine at SS, from ``make stall-broadcast``::

    engine         stall_ps broadcast_ps
    u_lane[0]         438.3        517.7
    u_lane[1]         413.4        497.3
    u_lane[2]         479.3        495.1
    u_lane[3]         467.0        504.5

Where the margin lies
=====================

Setup has 28.7 ps at SS, and the worst paths are of two kinds. The first two
run from the ``s_axis_tuser`` pin, whose 355 ps input budget leaves 534 ps for
the frame-line counter ``u_ingress.lines_left``. The next three are compressor
stages of 19 to 25 cells. Hold is the tighter side. The worst hold paths are
the AXI4-Lite inputs in shift and capture, where the configuration registers
are clocked from ``clk`` through the test clock mux and each port has a
minimum input delay of 0 against the mean clock arrival, with three cells
between pin and flop. In ``func`` the worst hold is 10.8 ps at FF.

To widen the margin we would try, in this order: hold repair at the ECO stage
against the shift and capture constraints as well as the functional ones,
with a margin of about 15 ps on the port paths, since the chip top's own
timing of the block may read hold a few ps worse than the block alone; moving
the frame-line compare of ``u_ingress`` one stage later, which is an RTL
change and needs the latency budget rechecked; and resizing the compressor
stages' carry chains with SLVT cells, of which the block uses none against a
limit of 28%.

Not run or unchecked
====================

The ``record`` check wrote the figures and compared nothing, as it does with
``--record``. ASAP7 has no antenna rules. The DRC deck ran on 71 of the die's
351 windows, as the sign-off command draws them, and 36,956 markers lie in the
13 rules that stock blocks break too. Every SRAM path, and the SRAMs' share
of power (49.6 mW) and of the IR drop, rest on typical-only views, so those
figures are estimates. The IR drop is fed at every M9 pin shape, since the
chip's bump plan is not known. One mutant survives, ``side_valid`` stuck at 1
in one table bank; the specification, section Engine lane (read data at a
stall), argues
that no input sequence can make it visible at the ports.
