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
``make equivalence``       placed netlist with one XOR2 of             NOT-EQUIVALENT at
                           ``u_cordic`` changed to XNOR2               ``u_lane[3].u_bank_even.u_macro.addr_in[5]``,
                                                                       exit 1; a 10 s budget gives exit 2, a fail
``make check-floorplan``   placed layout with the die widened to       FAIL on the die (384.480 x 80.460 um), the
                           384.48 um, one spare NAND2 PLACED instead   pin sides, and the spare cells (2 faults,
                           of FIRM and one spare flop's SE off its     the first "spare_east_1_sdfhx1_0/SE not
                           tie net                                     tied"), exit 1
``make handoff``           hand-off folder with the scan description   "FAIL ... vence_gmc_scan.txt is missing or
                           emptied, then the LEF removed as well       empty", then both named, exit 1
``make handoff``           hand-off shift constraints with one port    FAIL on that file, "Warning 366:
                           misspelt (``s_axil_wdat[9]``)               vence_gmc_shift.sdc line 134, port
                                                                       's_axil_wdat[9]' not found" and two more,
                                                                       make exits with an error
``check_handoff_sdc.tcl``  scratch hand-off folder with the source     FAIL on all three: "line 35 sources a
                           functional constraints, the shift file      file" (and "sources
                           above and the capture file's clock          /opt/signoff/sdc.tcl" while reading), the
                           renamed to ``tck``                          misspelt port, "clock clk missing";
                                                                       exit 1
``make check-release``     the expected MD5 of the release 1.0 final   "FAIL release 1.0 final DEF md5
                           DEF given as                                324e0e93..., expected 01234567...", make
                           0123456789abcdef0123456789abcdef            exits with an error
bench ``test=frames``,     the release 1.0 RTL                         "BENCH FAIL read 0x004: expected 0x00020000
1.1 part                                                               (mask 0xffff0007), got 0x00020001 (cycle
                                                                       46341, test frames)"; reset_cfg and
                                                                       reset_both fail too
bench timed writes         the generator's cut moved from offset +1    fails at offsets 0 and +1; "offset -4 made
                           to 0 or +2; the write start skewed by 2     as -2"; "did not wait in the skid"
                           cycles; a skid write 80 cycles after
                           acceptance
``make clock-insertion``   the 1.25 GHz clocks with 100 ps of source   "FAIL clk insertion 373.4 ps at SS over
                           latency on ``clk``, in a scratch copy       300 ps", CLOCK INSERTION FAILED (1),
                                                                       exit 1
SLVT leakage report        a final DEF that is not there               "FAIL inputs ORD-0003", exit 1, so
(``make check-final``)                                                 ``make check-final`` fails
extra bench runs           the three surviving mutants of the          ``short_lines`` catches the first line
                           sign-off draw                               count, ``cut_level`` the scene-cut compare,
                                                                       ``cusp_carry`` the triangle compare
``make derive-check``      the derivative's testbench with ``RATE``    "tb/vence_gmc_e3_tb.sv: differs from its
                           edited by hand; the count of one            derivation", then "matches 1 times,
                           substitution stated wrongly                 expected 2", FAIL, make exits with an
                                                                       error (run record ``bench-e3``)
``make unit``              ``UNIT_WRONG=100`` (one expected result     every bench fails ("unit: 0 passed, 5
                           wrong in each bench), a missing cell        failed") and make exits with an error.
                           model, a 1 s time limit                     The other two fail the bench as well
                                                                       (run record ``unit-1``)
``make cases-check``       a derivative's case edited by hand, a case  FAIL on each file, "differs, line 3",
                           deleted and one added; a generator edited   "generated but not committed"; the four
                           without regenerating                        changed files named; make exits with an
                                                                       error (run record ``bench-e3``)
``make case-files``        the derivative's testbench reading a        FAIL on each ``$readmemh`` line, "reads
                           misspelt folder, or the part's; a case      from tests/cases/vence_gmc_3e/, which is
                           deleted; a command file cut to its header   missing", "outside the bench's data
                                                                       folders"; "is missing", "holds no data"
                                                                       (run record ``bench-e3``)
``make unit-top-e3``       the part's ID in the derivative's top; its  "FAIL read ID (0x000): 0x474d4331,
                           ingress at four engines                     expected 0x474d4333"; "dispatch: pixel
                                                                       for lane 3 of 3"; make exits with an error
``make check-floorplan``   the part's placed layout with               FAIL pin order, "west edge: s_axis_tdata[1]
                           ``s_axis_tdata[0]`` and ``[1]`` swapped     where the reference has s_axis_tdata[0]",
                           and video out moved 30 um down              and pin spread, "east at 56.0% of the edge
                                                                       (reference 93.3%)", exit 1
``make check-floorplan``   the part's placed layout judged by the      FAIL on the die (383.184 x 80.460 um) and
                           derivative's settings                       macros of the level, "not in the settings:
                                                                       u_lane[3].u_bank_even.u_macro,
                                                                       u_lane[3].u_bank_odd.u_macro", exit 1
``make release-1.3-def``   copy of the part's final DEF with the die   "FAIL ... md5 eef82147..., release 1.3's
                           0.27 um higher                              is 7dad0d13...: the part has moved", make
                                                                       exits with an error; it fails as well
                                                                       with ``LEVEL=vence_gmc_e3``
``make hold-cells``        the part's hold tables with a copy of the   "FAIL 1845 hold cells, limit 861 (3121
                           final netlist in which 9,927 flops are      flops, the limits scaled by 3121 / 13048)"
                           renamed to an unknown cell                  and the area likewise, exit 1
``make signoff-power``     the part's build with the 1.25 GHz          "error: build/signoff/vence_gmc_fast/
                           grade's sign-off run missing                power/instances.tsv is missing", make
                                                                       exits with an error
=========================  ==========================================  ===========================================

The constraints check (``scripts/check_handoff_sdc.tcl``) also fails on
every file when the hand-off netlist is missing ("the timer stopped before
the file was read") and when the timer is not on the path. Note that the
source functional constraints read without a single warning in the plain
timer, which then takes the port delays against the bare clock, so only the
``source`` line gives them away.

The scan description of the hand-off (``flow/scan_description.tcl``) stops
with an error and writes no file on three broken copies of the final
database: a chain cut, a chain that forks, and a flop left out of its chain.

The testbench itself was shown to catch six RTL faults planted in scratch
copies: ``tuser`` ignored before the first ``tlast``, ``STATUS[2]`` stuck at 0,
the frame count not cleared by ``rst_n``, SLVERR on a write to a read-only
register, and an open table window left open after each reset alone.

The ``cfg_clock`` run of the testbench was shown to catch the configuration
clock mux with its select stuck at 1 at the AO22's B2 input, patched into a
scratch copy of the RTL: "AXI4-Lite outputs changed at a clk edge while
cfg_clk was stopped". With the mux's A2 input stuck at 1 instead, its test
mode part fails on a read that gets no response.

The ECO stage (``flow/frame_lines_eco.tcl``) stops with an error when a
query finds other than one match (the write decode, a register, a free
spare of a kind); its first version stopped on the dont-touch tie nets
(ODB-0372) before any change was made. Those error paths were not otherwise
driven with a bad database.
