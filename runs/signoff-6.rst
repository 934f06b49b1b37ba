====================================================
signoff-6: hold target of 15 ps in the ECO, PASS
====================================================

``signoff-5`` passed with 6.9 ps of hold at FF, on AXI4-Lite inputs in shift
and capture. The same paths read 11.1 ps in ``func``. In test mode the
configuration registers are clocked from ``clk`` through the test clock mux,
and each port counts from the mean ``clk`` arrival, so these paths lose about
4 ps against the functional constraints, which are the only ones that the
ECO's hold repair sees. A chip top's own timing of the block may also read
hold a few ps worse than the block alone. We raised the ECO's hold target
from 10 to 15 ps (``flow/eco.tcl``), first in a trial on a copy of the
``signoff-5`` build (only the ECO and final stages rerun, then the sign-off's
``slack``, ``clocks``, ``electrical``, ``placement`` and ``routing`` checks),
which gave +10.6 ps, and then in this whole run.

``make signoff SIGNOFF_ARGS=--record`` at commit ``5e0c22b`` rebuilt the level
from a clean build folder, ran the whole sign-off with ``--record`` and the
project's own checks, in 17 min 14 s. The final DEF and GDS have MD5
``324e0e93...`` and ``e95e2dd8...``. The ECO's own log::

    ECO round 1: setup 24.8 ps, hold 8.0 ps
    ECO round 2: setup 24.6 ps, hold 16.3 ps

The run's lines::

    SIGNOFF PASS vence_gmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FLOORPLAN CHECK PASSED
    STALL AND BROADCAST PASSED
    PASS  SLVT share 0.0% (0 of 73287 cells, limit 28%)
    XCHECK PASS
    SCAN SHIFT PASS: 16 chains, 12776 flops, 1689 shift cycles
    make signoff: PASSED

The goals::

    goals bench_pixels_per_cycle | 0.7964 (at least 0.792)
    goals bench_gapped_pixels_per_cycle | 0.7998 (at least 0.792)
    goals bench_stall_ratio | 1.0482 (at least 0.99)
    goals bench_latency_cycles | 45 (at most 47)
    goals die_area_um2 | 30831 (at most 30840)

Before and after
================

=================================  ================  ================
figure                             signoff-5         signoff-6
=================================  ================  ================
setup, func, SS                    +28.7 ps          +27.3 ps
setup, func, TT / FF               +167.9 / +241.9   +168.4 / +242.2
hold, func, SS / TT / FF           +31.2 / +19.1 /   +39.6 / +24.2 /
                                   +10.8 ps          +14.7 ps
hold, shift and capture, FF        +6.9 ps           +10.6 ps
setup, shift and capture, SS       +2,494 ps         +2,494 ps
clock skew / port skew             38.6 / 24.5 ps    38.7 / 24.4 ps
placed cells / utilization         70,574 / 59.3%    73,287 / 60.1%
cell area                          10,678 um2        10,887 um2
wire length                        416,416 um        418,579 um
IR drop, VDD / VSS                 1.33% / 1.20%     1.33% / 1.20%
power, workload, TT                73.8 mW           74.0 mW
=================================  ================  ================

The 2,713 added cells are hold buffers, 209 um2 or 2% of the cell area. Setup
at SS lost 1.4 ps, on the same ``s_axis_tuser`` path.

Worst paths
===========

The five worst setup paths, ``func`` at SS, and the five worst hold paths at
FF over all modes, from the sign-off's ``timing/*/setup.rpt`` and
``hold.rpt``. Depth counts the cells on the data path, buffers included.

=======  =====  ========================================  ==========================================
slack    depth  startpoint                                endpoint
=======  =====  ========================================  ==========================================
+27.3    13     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[10]``
+30.0    14     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[8]``
+31.9    19     ``u_lane[3].u_compress.square_2[2]``      ``u_lane[3].u_compress.correction_3[6]``
+34.2    13     ``s_axis_tuser`` (port)                   ``u_ingress.lines_left[9]``
+34.6    20     ``u_lane[1].u_compress.scaled_4[18]``     ``u_lane[1].u_compress.cp_5[10]``
=======  =====  ========================================  ==========================================

=======  =====  ========================================  ==========================================
slack    depth  startpoint                                endpoint
=======  =====  ========================================  ==========================================
+10.6    4      ``s_axil_awaddr[4]`` (port)               ``u_regs.aw_word[2]``, capture and shift
+11.2    4      ``s_axil_araddr[5]`` (port)               ``u_regs.ar_word[3]``, capture and shift
+11.2    4      ``s_axil_wdata[14]`` (port)               ``u_regs.w_data[14]``, capture and shift
+13.2    3      ``s_axil_wdata[11]`` (port)               ``u_regs.w_data[11]``, capture and shift
+13.3    3      ``s_axil_awvalid`` (port)                 ``u_regs.aw_full``, capture and shift
=======  =====  ========================================  ==========================================

The clock lines of the ``clocks`` check::

    pass port_skew/func/SS/clk | 0.024407 ns (at most 0.04445), u_lane[1].u_bank_odd.side_valid$_DFFE_PP_/CLK at 0.2887, mean 0.2643; 0 of 12469 port registers over
    pass port_skew/func/SS/cfg_clk | 0.0045486 ns (at most 0.0889), u_regs.s_axil_rdata[24]$_DFFE_PP_/CLK at 0.2582, mean 0.2628; 0 of 307 port registers over
    pass slew/func/TT | 32.204 ps (at most 60), u_lane[0].u_compress.square_2[1]$_DFF_P_/CLK; 0 of 12868 pins over
    pass port_skew/shift/SS/clk | 0.010522 ns (at most 0.2), u_stats.g_block[9].sum[4]$_DFF_P_/CLK at 0.2749, mean 0.2643; 0 of 266 port registers over

The clock skew over all registers is 38.7 ps at SS.

Stall and broadcast slack per engine at SS, from ``make stall-broadcast``::

    engine         stall_ps broadcast_ps
    u_lane[0]         438.4        517.7
    u_lane[1]         413.5        497.3
    u_lane[2]         479.4        495.1
    u_lane[3]         467.1        504.5

Slack between the clocks, from the hand-off (``vence_gmc_crossing_SS.txt``
and ``_FF.txt``, the layout tool's timer on the extracted layout)::

    clk      cfg_clk      311.4  (setup, SS)
    cfg_clk  clk           95.2  (setup, SS)
    clk      cfg_clk       36.4  (hold, FF)
    cfg_clk  clk           28.6  (hold, FF)

Where the margin lies
=====================

Setup has 27.3 ps at SS. The worst paths run from the ``s_axis_tuser`` pin,
whose 355 ps input budget leaves 534 ps for the frame-line counter
``u_ingress.lines_left``, and then through compressor stages of 19 to 25
cells. Hold has 10.6 ps at FF, on AXI4-Lite inputs in shift and capture, and
14.7 ps in ``func``. To widen the margin further we would next repair hold
against the shift and capture constraints directly at the ECO stage, in a
session of their own, rather than through a higher functional target, which
adds buffers across the whole design; move the frame-line compare of
``u_ingress`` one stage later, an RTL change that needs the latency budget
rechecked; and resize the compressor stages with SLVT cells, of which the
block uses none against a limit of 28%.

Not run or unchecked
====================

The ``record`` check wrote the figures and compared nothing, as it does with
``--record``. ASAP7 has no antenna rules. The DRC deck ran on 71 of the die's
351 windows, as the sign-off command draws them, and 37,399 markers lie in the
13 rules that stock blocks break too. Every SRAM path, and the SRAMs' share
of power (49.6 mW) and of the IR drop, rest on typical-only views, so those
figures are estimates. The IR drop is fed at every M9 pin shape, since the
chip's bump plan is not known. One mutant survives, ``side_valid`` stuck at 1
in one table bank; the specification, section Engine lane (read data at a
stall), argues that no input sequence can make it visible at the ports.
