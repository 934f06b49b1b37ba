==================================================
route-1: first routed design, through GDS
==================================================

``make gds handoff`` from synthesis took 3 min 27 s on 8 threads. The scan
output pin of the configuration chain first landed on an AXI4-Lite pin and
stopped global routing (GRT-0080, two pins at 203.86, 80.38 on M5); the stitch
script now moves a scan pin to the nearest free M5 track.

=========================  ==========  =========  ==========  ====================  ======  ==============
stage                      setup (ps)   TNS (ps)   hold (ps)   overflow              DRC     area (um2)
=========================  ==========  =========  ==========  ====================  ======  ==============
placement, ideal clocks    +26.7       0          n/a         n/a                   n/a     16,404 (57%)
clock tree, repaired       +3.3        0          +9.95       n/a                   n/a     16,780 (58%)
global route, unrepaired   -14.6       -28        +4.0        4 edges by 4 tracks   n/a
global route, repaired     +7.2        0          +7.3        2 edges by 2 tracks   n/a     16,862 (58%)
detailed route, extracted  +9.7        0          +8.1        n/a                   0       16,862 (58.5%)
=========================  ==========  =========  ==========  ====================  ======  ==============

The over-full global-route edges all had free tracks beside them, and the
detailed router cleared its 5,385 first-pass markers in six iterations.

The stall, from ``u_egress`` to every clock-gate enable and SRAM chip enable,
and the parameter broadcast into each engine were read from the routed DEF at
SS by ``scripts/report_stall_broadcast.tcl``; all were positive. Their final
figures are in ``signoff-3``.

Figures are the layout tool's own timer; sign-off's are in the next records.
