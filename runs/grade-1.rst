=========================================
grade-1: layout runs toward 1.25 GHz
=========================================

These runs took the layout to the 1.25 GHz grade, each one judged at
placement or global route before the next. Slacks are the flow's own, at SS
with 5% OCV and 27 ps setup uncertainty at 0.8 ns; hold is at FF. Runs 1 to 3
had release 1.1's RTL, runs 4 and 5 the grade's RTL changes.

===  ==========================  ==========  ==========  ===============  ============  ============
run  change                      placed      tree        global route,    ECO           result
                                                         after repair
===  ==========================  ==========  ==========  ===============  ============  ============
1    LVT and RVT only            -79.2       -73.2       -64.3            not run       stopped at
                                                                                        the route gate
2    SLVT allowed in every       -204.0      not run     not run          not run       stopped
     repair
3    SLVT only in a threshold    -88.6       -186.9      -6.1             -0.3,         sign-off -2.2
     step on failing paths                                                hold 12.0     (one endpoint)
4    ingress, CORDIC and         -55.8       -68.9       +8.8             +9.3,         not signed off
     controller RTL                                                       hold 11.7
5    all RTL changes             -16.2       -36.5       +9.3             +5.4,         run ``signoff-9``
                                                                          hold 12.0
6    synthesis at the 1.125 GHz  -38.0       -44.0       +9.0             +12.0,        frozen check
     clocks                                                               hold 11.9     failed
7    pins as in release 1.1      -44.5       -55.5       +8.9             +8.6,         test-mode
                                                                          hold 11.5     hold 5.6
8    constraints after the       -44.5       -55.5       +8.9             +8.6,         run
     parasitics in the ECO and                                            hold 11.5;    ``signoff-10``
     hold stages                                                          shift 12.0
===  ==========================  ==========  ==========  ===============  ============  ============

Run 1 (LVT and RVT, as release 1.1) ended on the route stage's gate, which
lets detailed routing start only within 2% of the period: the worst path,
``s_axis_tlast`` to ``u_ingress.lines_left[10]``, was 64.3 ps short after
repair on the global routes.

Run 2 let every repair use SLVT. Placement repair then resized 24,801 cells,
20,873 of them to another threshold, on paths that met as well as on those
that failed, and gave up with the target out of reach at -204 ps. That is a
blanket swap, so SLVT went back out of placement and tree repair.

Run 3 put SLVT in one step. After sizing and buffering on the global routes
(-184.5 ps before repair, -50.1 ps after), the threshold step swapped 144
cells of the paths that still failed and nothing else, and reached -6.1 ps.
The ECO closed to -0.3 ps with 111 SLVT cells in all. A sign-off timing run of
that layout at 1.25 GHz read -2.2 ps on one endpoint, the same port path. The
tree stage read -186.9 ps, because the builder clocked lane 3's odd bank read
gate from a leaf of the west quarter, 120 um away, which put that bank's
read-data registers at 347 ps against 241 ps at the earliest flop. A trial
with the tree's skew bounded to 40 ps read -157 ps and was not kept, since
the repair on the global routes recovered the skew in every run.

Runs 4 to 8 took the RTL changes (specification, section 1.25 GHz grade).
The first build with them stopped in the floorplan: the lanes had grown, the
east region had shrunk to 4.97 um, and its spare clusters no longer fitted
beside the statistics bank's keep-out. The east region now keeps at least
6.5 um, taken from the statistics region, and a cluster takes the nearest
clear place inside its fence. Run 5 placed within 2% of the period, which is
the placed target (5%), and closed in the ECO with 43 SLVT cells (0.06% of the cells).
Shift hold, 9.7 ps after the functional repair, was repaired in its own
stage to 12.0 ps with 1,332 buffers; capture needed none. The final layout
has 6,996 hold buffers (6,052 BUFx2, 944 BUFx4), against 8,345 in release 1.1.

From run 5's placement, the worst paths were::

    slack levels  startpoint                                       endpoint
    -16.2     17  u_cordic.g_stage[2].g_y.x_direction_q            u_cordic.g_stage[3].g_y.y_q[13]
    -15.9     18  u_lane[2].u_compress.correction_two_3[2]         u_lane[2].u_compress.scaled_4[17]
    -15.4     18  u_ingress.out[1]                                 u_cordic.g_stage[1].x_q[12]
    -15.1     14  u_lane[2].u_engine.cusp_count_a[1]               u_lane[2].u_engine.slot_m[40]
    -14.5     15  u_lane[0].u_bank_odd.rdata[7]                    u_lane[0].u_engine.q_data[95]

Run 5's netlist, synthesized at 0.8 ns, had 9,184 um2 of cells and filled the
fixed core to 53.7% at the start, against the 52% at which the outline was
sized on the release 1.0 netlist (8,686 um2). At 1.125 GHz the same RTL came
out 172 um2 smaller (53.1%); synthesis for area at that clock and at the
highest effort gave 53.2% and 53.1%. Run 6 took the 1.125 GHz netlist. It
placed 38.0 ps short (4.8% of the period, inside the 5% target), and the
repair on the global routes and the ECO closed it with more slack than run 5
(+12.0 ps), 7 SLVT cells and 5,681 hold buffers (5,072 BUFx2, 609 BUFx4);
shift and capture needed no hold repair of their own.

The whole sign-off run of run 6's layout at 1.125 GHz passed every check but
the frozen comparison with release 1.1, which found 117 pins moved
(``clk`` from x 183.792 to 184.368 um, ``m_axis_tdata[0]`` from y 73.200 to
53.904 um, and so on). The pin placer had placed each group anew from the new
netlist and the middle region's new centre, and the scan stitch had moved the
scan pins above the new chains' ends. Run 7 places all 224 signal pins where
release 1.1 has them (``flow/release_pins.tcl``, written from release 1.1's
final DEF), and the stitch leaves the scan pins in place. The floorplan's
pins then equal release 1.1's in every shape. Run 7 placed 44.5 ps short
(5.6% of the period), and closed in the ECO at +8.6 ps with 74 SLVT cells
and 5,876 hold buffers (5,228 BUFx2, 648 BUFx4); shift and capture had
10.3 ps of hold after the functional repair and needed none of their own.

Sign-off of run 7's layout at 1.125 GHz passed all 29 checks, but read only
5.6 ps of hold at FF in shift and capture, on the AXI4-Lite inputs
(``s_axil_awaddr`` into ``u_regs.aw_word``), where our stages had read
10.3 ps. The ECO and hold stages had read their constraints before the
parasitics, so the port delays took a reference pin chosen without wire
delay, as release 1.1's Liberty views had. Run 8 reads the
constraints after the first extraction in both stages. Shift then read
7.6 ps and its stage repaired it to 12.0 ps with 1,340 buffers. The final
layout has 7,205 hold buffers (6,205 BUFx2, 1,000 BUFx4, 554 um2), against
8,345 (638 um2) in release 1.1, and 74 SLVT cells. The layout is run 8's.
