=====================================
Own checks, each seen to fail once
=====================================

Each check that the project writes was run once on a bad input and failed, as
it should. The bad inputs were scratch copies; none is committed.

=========================  ==========================================  ===========================================
check                      bad input                                   result
=========================  ==========================================  ===========================================
``make check-floorplan``   placed layout with one bank's orientation   FAIL on that macro, exit 1; also exit 1 on
                           flipped                                     a missing input folder
``make stall-broadcast``   the routed layout timed with ``clk`` at     STALL AND BROADCAST FAILED (10), stall
                           400 ps in a copy of the constraints         slack -73.3 ps into lane 0, exit 1
``make check-final``       the routed DEF with every LVT cell          FAIL SLVT share 31.8% (22,176 of 69,728
                           renamed to its SLVT twin                    cells, limit 28%), exit 1
``make xcheck``            RTL copy with the reset of                  "cycle 9: unknown control output:
                           ``m_axis_tvalid`` removed                   m_axis_tvalid", make exits with an error
``make scan-shift``        netlist copy with the scan inputs of two    trace: "scan_out[3] is fed from
                           flops in chains 3 and 4 swapped             scan_in[4]"; simulation fails both chains
``make scan-shift``        netlist copy with one link of chain 12      chain 12 fails (681 bits), "the chains
                           tied low                                    hold 12342 flops and the netlist has 12842"
``make eqcheck``           placed netlist with one XOR2 of             NOT-EQUIVALENT at
                           ``u_cordic`` changed to XNOR2               ``u_lane[3].u_bank_even.u_macro.addr_in[5]``,
                                                                       exit 1; a 10 s budget gives exit 2, a fail
=========================  ==========================================  ===========================================

The testbench itself was shown to catch six RTL faults planted in scratch
copies: ``tuser`` ignored before the first ``tlast``, ``STATUS[2]`` stuck at 0,
the frame count not cleared by ``rst_n``, SLVERR on a write to a read-only
register, and an open table window left open after each reset alone.
