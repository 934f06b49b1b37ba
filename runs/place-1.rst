============================================
place-1: first placement at 889 ps
============================================

Synthesis, floorplan, scan replacement and stitching, global and detailed
placement and timing repair, all with ideal clocks. Core 380.16 x 76.14 um at
52.0% starting utilization, 57% after scan and repair. All 12,842 flops are
scan flops in 16 chains (fifteen of 835 or 836 on ``clk``, one of 307 on the
configuration domain).

Before repair the worst setup slack was -92.3 ps (TNS -4,072 ps). The worst
paths, from ``build/vence_gmc/place_unrepaired.rpt``::

    slack levels  startpoint                               endpoint
    -92.3     19  u_dispatch.g_lane[3].pixel_q[51]         u_lane[3].u_engine.slot_a[60]
    -77.2     21  u_lane[0].u_compress.scaled_4[17]        u_lane[0].u_compress.ct_5[11]
    -69.9     17  u_cordic.g_stage[2].g_y.y_q[16]          u_cordic.g_stage[3].z_q[15]
    -68.0     20  u_lane[3].u_bank_even.rdata[7]           u_lane[3].u_engine.q_data[88]

The first crosses 270 um of the pixel bus to lane 3 with the engine's entry
logic in front of its register. The compressor path is the final scaling of
Ct, Cp and I (21 to 23 levels), and the CORDIC path is two micro-rotations in
one stage. Timing repair brought the worst slack to +0.8 ps with TNS 0. The
stall reaches the far west end in about 380 ps and has 157 ps of slack.

Unchecked here: clock tree, hold, routing, and any corner but SS.
