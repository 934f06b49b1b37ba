=============================================
signoff-3: recorded full sign-off, PASS
=============================================

The routed design of commit ``ac090f9`` (rebuilt from a clean build folder by
``make signoff``, byte-identical DEF and GDS to the ECO run of ``signoff-2``)
was run through the whole sign-off with ``--record``, in modes ``func``,
``shift`` and ``capture`` at SS, TT and FF (16 min 23 s). Its 16 main
figures are in ``runs/signoff.csv``. The verdict::

    PASS  slack        54 of 54 items passed
    PASS  clocks       18 of 18 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS vence_gmc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

=======================  =========  =========  =========
slack (ps)               SS         TT         FF
=======================  =========  =========  =========
setup, func              +26.2      +189.1     +255.4
hold, func               +29.0      +17.7      +8.7
setup, shift / capture   +2,518     +2,653     +2,728
hold, shift / capture    +28.3      +15.9      +6.5
=======================  =========  =========  =========

Other figures: clock skew 26.5 ps, port skew 13.9 ps, clock slew 32.7 ps,
insertion 268 ps; static IR drop 1.33% (9.3 mV); power 73.6 mW, of which
49.6 mW is the SRAMs' stated power; 69,728 placed cells, 58.9% utilization;
core 378.86 x 76.14 um (28,847 um2), die 30,831 um2; no DRC marker beyond the
37,674 in the 13 rules that stock ASAP7 blocks also break; 0 router
violations.

The project's own checks on the same layout all passed: the floorplan check,
the stall and broadcast report, the SLVT share (0 of 69,728 cells), the
four-state check after reset and the scan shift through all 16 chains
(12,776 flops). The stall and broadcast slacks at SS, from
``scripts/report_stall_broadcast.tcl``::

    engine         stall_ps broadcast_ps
    u_lane[0]         415.7        518.7
    u_lane[1]         421.6        535.2
    u_lane[2]         461.6        527.5
    u_lane[3]         467.9        543.4
    u_ingress         367.2            -

Estimates and gaps: every path that touches an SRAM, and the SRAMs' share of
power and IR drop, rest on typical-only macro views. The IR drop is fed over
every M9 pin shape of each rail, because no bump plan exists yet. ASAP7 has
no antenna rules, so antennas are not checked.
