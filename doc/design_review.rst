=====================
Design review results
=====================

The plan was reviewed twice before the RTL was written, by reviewers who had
only the requirements and the plan. Rows R1 to R7 and T1 to T5 come from those
two reviews. Rows T6 and T7 came later, from the built design of release 1.0:
T6 from a mutant that survived the sign-off runs, and T7 from the hold margin
of run ``signoff-5``. Rows E1 to E5 come from the review of the release 1.1
change (``FRAME_LINES`` without ``rst_n``), by a reviewer who had the
requirements, the specification and the change, and rows E6 and E7 from
writing that change's testbench. Rows S1 to S3 come from the review of the
plan for the 1.25 GHz grade, and rows S4 to S10 from the review of its change
plan, by a reviewer who had only the requirements and that plan and worked
its cases against the budgets at 0.8 and 1.6 ns. Row S11 came from timing the
release 1.1 layout for the grade. Rows A1 to A5 come from the review of the
plan for the power and area recovery of release 1.3, rows U and B from
reading the release 1.2 layout and its checks, and rows A6 to A10 from a
second review of that plan, by a reviewer who had only the requirements and
the plan and worked its cases against the budgets of both grades before the
layout changed. Rows D1 to D3 come from the review of the plan for the
three-engine derivative of release 1.4, by a reviewer who had the
requirements, the plan and the released sources, and rows F1 and F2 from
reading release 1.3. Row G1 is a fault of release 1.4.2 found by following
the programming sequence, and rows G2 to G4 come from the review of its
mend, by a reviewer who had the requirements, the specification and the
change and worked its cases in simulation of the RTL. Each failing case was worked by hand, and for E1 to E5 also
in a short simulation of the RTL. The fixes are in the
specification, and the last column names the test or run that covers each
one.

=====  ========  ====================================================  ====================================================  ==========================================
id     severity  failing case                                          fix                                                   covered by
=====  ========  ====================================================  ====================================================  ==========================================
R1     high      A stall registered right after a bank read lets the   Each bank has a read-data register loaded from the    bench ``test=stalls`` (ready low on a
                 macro's next edge (chip enable low) drive X into the  registered chip enable, not from the stall.           random quarter of cycles, single-cycle
                 capture stage, so one low cycle of ready corrupts a                                                         drops); engine unit bench with stalls in
                 pass in every bank.                                                                                         every phase
R2     high      A configuration clock divided inside the block can    ``cfg_clk`` is an input, aligned with ``clk`` at the  bench ``test=reset_clk``, ``reset_both``;
                 run in either phase against the chip's AXI master,    ports; no divider inside; neither reset touches a     timing of ``s_axil_*`` against ``cfg_clk``
                 which leaves -28 ps on the 890 ps budget.             clock.                                                in sign-off
R3     high      With one pixel per cycle offered, a dispatcher that   Admission at the ingress only, by the calendar, so    bench ``test=workload`` (latency of every
                 holds one cycle in five makes latency 47 to 50.       nothing waits inside.                                 pixel is 45)
R4     high      A table write that waits for a free cycle lands in    Table writes only in a window at a frame boundary,    bench ``test=table``
                 the lanes at different times, and never lands under   with the lanes drained (see T3).
                 full load.
R5     medium    Frame 0's block difference reads the other bank's     Previous-frame-valid bit; a frame without a valid     bench ``test=frames`` and
                 start state, so frame 1 depends on the SRAM's         predecessor is a scene cut.                           ``test=reset_clk``; gate-level runs from
                 power-up content.                                                                                           random starts in sign-off
R6     medium    Pixels reach one lane's compressor four cycles        The compressor is fully pipelined and takes a pixel   bench ``test=workload``; compressor unit
                 apart, while a compressor built for one per five      in any cycle.                                         bench at one pixel per cycle
                 cycles is still busy.
R7     medium    Three engines give 0.6 pixels per cycle against the   ``NUM_ENGINES`` stays 4.                              ``pixels_per_cycle`` and ``stall_ratio``
                 0.792 limit.                                                                                                at every sign-off run
T1     high      A receiver that waits for ``tvalid`` before raising   The stall is the registered value of                  bench ``test=waiter``
                 ``tready`` hangs the block: the registered ready is   ``m_axis_tvalid && !m_axis_tready``, so an empty
                 low, so every stage is frozen and nothing reaches     output never stalls.
                 the output.
T2     high      At full load a stall that starts one cycle after a    A side register per bank captures the second read     bench ``test=stalls``; engine unit bench
                 read lets the next read overwrite the read-data       at the first stalled edge, and the read-data          (single-cycle stalls at every phase)
                 register before the interpolation stage used it.      register holds during the stall and reloads from it.
T3     high      A reload of 512 rows cannot be held for a frame       Request, window and commit: the window opens at a     bench ``test=table``
                 boundary (no storage), so frames see part-old,        frame boundary with the lanes drained, the frame is
                 part-new tables.                                      held until the host commits.
T4     high      Admission to the first free slot locks at 4 pixels    A fixed 25-position calendar: positions 0 to 19       bench ``test=gapped``
                 per 6 cycles after a gapped arrival pattern.          admit to lane p mod 4, 20 to 24 admit none.
T5     medium    In scan capture (``test_mode`` 1, ``scan_en`` 0) the  A capture mode in the constraints, with ``clk`` at    sign-off mode ``capture``: setup and hold  
                 configuration flops run on ``clk`` through the mux,   4.0 ns on both domains, timed at the slow and fast    at SS and FF (run ``signoff-3``)      
                 and no mode times those paths.                        corners.
T6     medium    The bench never ran with ``test_mode`` 1 or with      A bench run stops ``cfg_clk`` low in mid-frame, then  bench ``test=cfg_clock``; the mutant is
                 ``cfg_clk`` stopped, so the configuration clock mux   runs the configuration domain on ``clk`` in test      caught
                 with its select stuck at 1 survived the mutants.      mode.
T7     medium    The AXI4-Lite inputs had 6.9 ps of hold in shift and  The ECO's hold target is 15 ps instead of 10.         run ``signoff-6``: +10.6 ps at FF; run
                 capture, about 4 ps less than in ``func``, where the  Release 1.2 repairs hold of shift and capture         signoff-10 for release 1.2
                 ECO repairs hold.                                     against their own constraints, and the target is 10
                                                                       ps again.
E1     medium    A tuser pixel that cuts a frame short is accepted     The interface specification says when such a pixel    bench test=frames: writes 0, 1, 2 and 31
                 and then waits in the skid until the frame is         is admitted and that a write landing while it waits   cycles after that pixel's acceptance, 16
                 released, so its frame starts 35 to 50 cycles after   applies to its frame.                                 to 50 cycles before its admission; the
                 acceptance. A write landing in between applied to                                                           last cycles of the wait are not timed
                 that frame, where the specification's words gave the
                 next.
E2     low       A frame starting at R1, the first edge at which a     The specification says a frame starting at R1 or      ``make reset-frames`` on both levels (run
                 configuration reset acts, keeps the old FRAME_LINES;  earlier keeps the old value. The interface            ``reset-frames-1``): R1 - F from -4 to +4
                 the specification implied 2160.                       specification gives where R1 and Rk fall against      and Rk - F from -2 to +2, minimum and
                                                                       the pin (release 1.4.1).                              longer pulse, with and without a write
E3     low       STATUS[0] was said to read 0 from the cycle after     The interface specification gives the sampling edge   bench test=frames: STATUS reads whose
                 the cut starts, but no rule said when a read samples  of a read and when STATUS[0] reads 0.                 rvalid rises 1 and 2 cycles after a cut
                 a clk register; a read whose rvalid rises one cycle                                                         starts
                 after the start returns 1.
E4     low       The model applies a configuration reset at one        None to the design. The model takes the reset by its  model tests of the timed reset (``make
                 stream position, so it cannot express a frame that    first and last edges, R1 and Rk, and applies the      model-test``); ``make reset-frames`` (run
                 starts at R1-1 or R1 (old value, cut, next frame cut  rule to each frame start by its admission cycle       ``reset-frames-1``)
                 as well).                                             (release 1.4.1).
E5     low       The two flops of the 1.1 change are spare flops       None, since joining a chain would change its length   make scan-shift: the 16 chains unchanged
                 outside the scan chains, so scan can neither set nor  and the scan description. The specification and the   (release 1.1); chain 6 holds both flops
                 observe them and the gates behind them are untested.  README list it. Release 1.2 builds both flops from    (release 1.2)
                                                                       the RTL, and they sit in chain 6.
E6     low       STRENGTH was called the active set, but between       The interface specification says when the new set     bench test=frames reads STRENGTH while a
                 frames it changes before the next frame's first       becomes readable.                                     frame runs
                 pixel, and a table window holds the old set.
E7     low       The delay from a write's handshake to bvalid was not  The interface specification gives bvalid one cfg_clk  bench test=frames: timed writes at offsets
                 given, so a bench could not place a write against a   cycle after the later of address and data.            -4 to +4, each checked as made
                 frame start from the specification alone.
S1     medium    ``cfg_clk`` shrinks from 1.778 to 1.6 ns while the    The work list comes from the release 1.1 layout       run ``worklist-1``; sign-off of
                 AXI4-Lite budget stays at 890 ps, so its paths lose   timed with the grade's constraints at SS and FF, and  ``vence_gmc_fast`` in ``func``
                 178 ps, and a screen at 89 ps misses a decode path    ``cfg_clk`` paths are screened at 178 ps.
                 with 120 ps of slack that ends at -58 ps.
S2     low       The plan gave ``s_axis_tuser`` 445 ps; it has         The budgets are stated with uncertainty and setup,    sign-off of ``vence_gmc_fast``, ports in
                 800 - 355 - 27 = 418 ps less the flop's setup, which  and the port registers' clock insertion is held       ``func`` at SS; ``make clock-insertion``
                 its 13 cells do not meet.                             under 300 ps at SS.
S3     low       An SLVT swap gains about 5 ps at SS and loses about   Hold is repaired after the threshold swaps, at FF,    hold in every mode at FF at both grades;
                 1.8 ps of hold at FF, so five swapped cells before    with SLVT kept out of hold buffers.                   hold buffers counted in the run record
                 an SRAM input lose 9 of its 63 ps of hold.
S4     high      The ``cfg_clk`` to ``clk`` crossing keeps about       The crossing is closed with margin in the layout,     ``make handoff`` crossing slacks per
                 6 ps at 0.8 ns, less than the 5% OCV on the chip's    and the top's skew budget per grade is the crossing   grade; integration notes, section Clocks
                 own divider paths (about 11 ps), so the top has no    slack that the integration notes give.
                 skew left between the two clocks.
S5     high      The SRAM views are typical only with a 10% derate,    No logic moves into the stages next to the SRAM       sign-off, SRAM paths at SS (estimates);
                 while the cells' SS to TT delay ratio is 1.3 to 1.5,  pins, and the engine loop is balanced between its     engine stages in the run record; the SRAM
                 so a loop stage that moves logic next to the SRAM     other stages. SRAM figures stay marked as estimates.  budget at SS and FF per configuration,
                 rests on an estimate as large as its deficit.         What the layout allows the memories at SS and FF is   ``make sram-budget`` in ``make signoff``
                                                                       measured and stated as the block's requirement on     against the integration notes, section
                                                                       them.                                                 Memories (run ``sram-budget-1``)
S6     medium    ``scan_en`` to the scan-enable pins misses by 15 ps   The scan-enable tree is repaired by the layout        sign-off of ``vence_gmc_fast`` in
                 in ``func``, where it is timed like video in, and     against the 355 ps budget; no case analysis hides     ``func``: ``scan_en`` endpoints at SS
                 the plan had no fix for it.                           it.
S7     medium    With port delays counted from the mean clock          The floorplan document derives the limit from the     ``make clock-insertion``
                 arrival, insertion cancels in the block except for    top's view, where the chip's clock meets the block's
                 its derate, so the 300 ps limit did not follow from   pin, and keeps it at 300 ps at SS.
                 the block's own budgets.
S8     medium    A ``clk``-side copy of FRAME_LINES would take a       The line counter's outcomes are computed from the     bench ``test=frames`` (writes at -4 to +4
                 write that lands on the edge of a last-line           registered count and the configuration register       cycles from a frame start)
                 ``tlast`` one cycle late, moving a frame boundary.    itself, with no copy in the ``clk`` domain.
S9     medium    Dynamic power rises by 11% at 1.25 GHz and SLVT adds  Static IR drop is checked at each grade with its own  sign-off ``ir`` at both grades
                 leakage, so a rail near 2.7% today could pass 3%.     SRAM power.
S10    low       The 393 ps input budget leaves out the capture        The floorplan document gives about 380 ps.            sign-off of ``vence_gmc_fast``, ports at
                 clock's early derate and the RVT flop's setup.                                                              SS
S11    medium    The routed stall and broadcast report extracted the   The report reads its extraction through SPEF. At      ``make stall-broadcast`` at both grades;
                 wires but timed without them, so releases 1.0 and     0.889 ns release 1.1 has 176.9 ps of stall at worst,  run ``worklist-1``
                 1.1 recorded 413.5 ps of stall where the layout had   and 87.9 ps at 0.8 ns.
                 176.9 ps.
A1     high      With the flow's hold made equal to sign-off's on      Sign-off holds at least 6 ps at FF in func, shift     hold at FF in every mode in sign-off at
                 average and a 4 ps margin above the uncertainty,      and capture. The flow repairs on extracted wires to   both grades (run ``signoff-11``); ``make
                 thousands of endpoints end at +4 ps, and a chip top   6 ps plus the worst difference between its own hold   hold-correlation`` (run ``recovery-1``)
                 that reads them 4 to 6 ps worse fails hold at FF.     and sign-off's, 11.1 ps in all.
A2     high      Bounding the tree's useful skew takes back the 20 to  The bound is taken register by register from release  ``make useful-skew`` on release 1.2; setup
                 40 ps that closed the worst paths at 0.8 ns, and the  1.2 at 0.8 ns, SS, and the tree, hold repair and      of ``vence_gmc_fast`` at SS in sign-off
                 SLVT swaps that replace it cost hold.                 cell choice are judged with the 1.25 GHz
                                                                       constraints.
A3     low       Removing about 4,800 cells raises a fixed SLVT        Release 1.2 has 74 SLVT cells (0.1%). The ECO         ``make check-final`` (SLVT share of the
                 count's share by 1.076 times.                         returns every SLVT cell to LVT where its path keeps   final count)
                                                                       5 ps at 0.8 ns.
A4     high      About 644 bank input pins with a 50 ps hold check at  The bank pins are a class of their own: the banks     ``make hold-buffers`` (runs ``recovery-1``
                 four to five buffers each could fill the 3,600 hold   take their clock two tree levels above their read     and ``recovery-2``); bank and stall paths
                 cells alone.                                          gate, 25 to 50 ps ahead of the mean flop at FF, with  in sign-off; ``make stall-broadcast``
                                                                       setup into them checked at both grades. On release
                                                                       1.2 they took 917 of the 7,205 buffers, on release
                                                                       1.3 162 of 1,845.
A5     medium    8,824 um2 of logic starts at 52.49%, which rounds to  The target is 52.0% at one decimal, 8,694 um2 of      ``make check-floorplan``
                 52% but is 136 um2 over the 52.0% at which the        logic or less, judged on the netlist being built.
                 outline was sized.
U      medium    The floorplan check judged the release 1.0 netlist's  The check judges the netlist being built against      ``make check-floorplan`` in CI (run
                 area, a fixed figure, so it passed on release 1.2's   52.0% and reports the outline's sizing beside it. It  ``recovery-2``)
                 netlist at 53.1%.                                     fails on release 1.2's netlist at 53.1%.
B      medium    7,205 hold buffers with no record of the cause each   Every hold cell is traced to its mode, stage and      ``make hold-buffers`` (runs ``recovery-1``
                 one fixes, and the kit's delay cells barred by the    class of endpoint with the skew of its path. The      and ``recovery-2``)
                 blanket exclusion of the weak xp cells.               repair runs on extracted wires only, with HB1xp67 to
                                                                       HB4xp67 in RVT.
A6     high      The useful-skew rule judged a register only as a      A register's skew counts as needed if any path into   ``make useful-skew`` on release 1.2 and on
                 capture point: a register clocked 30 ps early to      or out of it misses at 0.8 ns without it. On release  the new layout; setup of
                 close the path it launches keeps 60 ps on the path    1.2 no register needed its skew, so the tree spends   ``vence_gmc_fast`` in sign-off
                 it captures, so the rule would remove the skew and    none.
                 the launched path would fail again at 0.8 ns.
A7     medium    Over every endpoint the flow reads hold up to 12.39   The difference is taken over the endpoints within     ``make hold-correlation`` (run
                 ps better than sign-off, mostly on endpoints with     reach of repair, those under 20 ps at sign-off,       ``recovery-1``); hold at FF in sign-off at
                 over 100 ps of hold. Six ps plus that maximum would   where it is at most 5.05 ps.                          both grades; ``make
                 raise the target above the old 12 ps.                                                                       signoff-hold-correlation`` in ``make
                                                                                                                             signoff`` on both levels (run
                                                                                                                             ``hold-correlation-1``)
A8     medium    Choosing delay cells by delay per um2 alone puts an   The repair is offered the four delay cells and picks  hold cells by master (run ``recovery-2``)
                 HB4xp67 (75 ps at SS) on an endpoint that is 10 ps    the smallest that covers each endpoint within its
                 short, where an HB1xp67 would do.                     setup slack. RVT is already among the flow's
                                                                       flavours.
A9     medium    The chains were already stitched by placement, so     Once the tree stands, each chain is ordered by clock  ``make hold-buffers`` (scan input class);
                 ordering them by placement takes nothing back; a      net, later clocks first in steps of 5 ps, so that no  ``make scan-shift``
                 link's hold need comes from the skew between its two  link runs to a later clock.
                 flops.
A10    low       Two duplicates carry function: the read-data          Both stay. Every area change ran the locked bench,    bench ``test=stalls`` and
                 register's own enable and the ingress copy of the     stalls included, at RTL.                              ``test=workload`` at RTL and on both
                 slot occupancy. Removed as duplicated decisions, the                                                        netlists
                 first captures X after a stall and the second breaks
                 the fixed latency.
D1     high      At three engines the ingress still admitted at        The calendar follows ``NUM_ENGINES``: 5N admitting    every run of the derivative's bench at RTL
                 positions 0 to 19 and tagged the lane from the        positions to lane p mod N, the idle positions in one  and on both netlists, with ``test=frames``
                 position's two low bits, so pixels 3, 7, 11, 15 and   run. The four-engine netlist is unchanged byte for    through a frame end; ``make unit-top-e3``;
                 19 went to a lane that is not built, never retired,   byte, and the dispatcher flags a pixel for a missing  the part's final DEF against release 1.3
                 and left the controller in DRAIN for ever after the   lane in simulation.                                   in ``make signoff`` (run ``signoff-12``)
                 first frame.
D2     high      A generated bench that kept five idle positions       ``scripts/derive_e3.py`` also sets ``CALENDAR_IDLE``  ``make derive-check`` in CI, seen failing
                 waits for a 5-cycle low run of ``s_axis_tready``      to 10 and the case folder, and every substitution     on a hand edit and on a wrong count (run
                 that a correct three-engine calendar never shows, so  must match the number of times that it states.        ``bench-e3``); ``test=frames`` of the
                 ``test=frames`` ends on its watchdog and a correct                                                          derivative
                 derivative fails sign-off. The case folder is named
                 on three lines.
D3     medium    The hold-cell target of release 1.3 was its result,   Release 1.3's limits scaled by the flop count F:      ``make hold-cells`` on the derivative, F =
                 one cell per seven flops, and layouts of nearly the   3,600 x F / 13,048 cells and 277 x F / 13,048 um2, F  10,802: 2,980 cells and 229.3 um2 (run
                 same netlist gave 1,345 to 1,979 cells, so a sound    counted from the level's final netlist.               ``signoff-12``)
                 layout could fail on scatter.
F1     medium    The unit benches for the compressor and the engine    All five unit benches follow the current ports and    ``make unit`` in CI, each bench seen
                 no longer built, the statistics bench ran with three  the model and run in ``make unit``, which CI runs;    failing on a wrong expected result (run
                 ports open, nothing ran them, and the README called   the README names the locked benches.                  ``unit-1``)
                 them locked.
F2     low       The part's ``cfg_clk`` insertion at the port          None to the part. The derivative reports its own      ``make clock-insertion`` on the derivative
                 registers is 288.4 ps against the 300 ps limit.       insertion.                                            (run ``signoff-12``)
G1     high      Following the programming sequence, FOCUS and         Until the first frame starts, a change of either      bench ``test=regs`` (first frame after
                 STRENGTH_INIT written after rst_n never reached the   register holds the ingress when no pixel waits and    rst_n, writes 2 and 3 cycles before
                 first frame: the controller sampled them in reset     sends the whole set again, sampled anew. A write      acceptance) at RTL and on both netlists of
                 and sent that set at once, so every pixel of the      that takes effect four or more cycles before the      both levels; seen failing on release 1.4.2
                 first frame after power-up was compressed toward      first pixel is accepted is used (interface            (run ``first-frame-1``)
                 FOCUS 2048 at strength 128, and STRENGTH read         specification, Registers).
                 0x80808080.
G2     high      A change that landed while the set was being sent,    At the end of the settle count a change found since   bench ``test=regs`` (a write in the resend
                 with the first pixel waiting at the hold, reached     the sampling sends the set again instead of           at four calendar positions); seen failing
                 the ingress only after its release, and the waiting   releasing the frame.                                  without the fix on both levels (run
                 pixel was admitted with the old set in 20 of 25                                                             ``first-frame-1``)
                 calendar positions (15 of 25 at three engines).
G3     medium    A configuration reset with a window open before the   The fix of G2 covers it. The interface specification  bench ``test=regs`` (a reset in a window
                 first frame closed the window one edge before the     counts such a reset as a write of both registers at   at four calendar positions); seen failing
                 registers returned to 2048 and 128, so the frame      R1.                                                   without the fix on both levels (run
                 took the values written before the reset.                                                                   ``first-frame-1``)
G4     low       The figures first written for a write before the      The interface specification gives 42 cycles for the   simulation of the RTL (run
                 first frame (STRENGTH readable 25 cycles later, a     read and up to about 50 for the hold when a set is    ``first-frame-1``); no bench read sits at
                 hold of about 26 cycles) hold only when no set is     being sent.                                           that edge
                 being sent at the time of the write.
=====  ========  ====================================================  ====================================================  ==========================================
