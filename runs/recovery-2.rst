=================================================
recovery-2: hold, skew and power in the layout
=================================================

These runs took the layout flow from release 1.2's hold repair to release
1.3's, each judged on the stage databases and the hold report of run
``recovery-1`` before the next. Runs 1 to 4 had release 1.2's netlist, run 5
the netlist of run ``area-1``, runs 9 and 11 that of ``area-2``, and run 12
added the clock gates of run ``power-1``. Slacks are the flow's own at 0.8 ns
(SS for setup, FF for hold) unless a row says sign-off; hold cells are
counted on the final layout. All runs used 8 threads.

===  ===============================  =========  ======  =========  ===========  ===================
run  change                           ECO round  ECO     hold       hold cells   result
                                      setup      hold    before     (um2)
                                      (ps)       (ps)    shift
===  ===============================  =========  ======  =========  ===========  ===================
1    no hold repair before            +11.8      +9.0    4.3        5,154        shift added 1,808;
     extraction; banks two tree                                     (306)        4,468 scan inputs
     levels above their read gate;                                               padded
     delay cells; target 9 ps
2    scan chains ordered again by     +9.9       +9.7    6.5        1,345 (81)   sign-off slack at
     clock net after the tree                                                    1.25 GHz: setup
                                                                                 +13.1, hold +9.2
3    no useful skew; SLVT back to     +9.9       +9.7    6.5        1,345 (81)   the same tree
     LVT after the ECO
4    target 11.1 ps                   +9.9       +12.0   7.8        1,724 (103)
5    RTL of ``area-1``                +10.4      +11.6   11.6       1,957 (118)  logic power
                                                                                 25.10 mW
6-7  power recovery on the global     +10.4      +11.6   11.6       1,979        no cell changed;
     routes                                                                      dropped
8    run 5 again                      +10.4      +11.6   11.6       1,979        sign-off at
                                                                                 1.25 GHz: 29 of 30,
                                                                                 only ``record``
9    RTL of ``area-2``; scan cuts at  +11.1      +11.7   11.7       1,628        chains 459 to
     the pins                                                                    1,271 flops
11   scan cuts: shortest longest      +6.3       +12.6   12.6       1,551        chains up to 892
     chain within 9 um of the pins
12   clock gates of ``power-1``       +9.7       +11.7   11.7       1,845 (113)  logic power
                                                                                 22.94 mW
===  ===============================  =========  ======  =========  ===========  ===================

Run 1 took hold repair out of the tree and route stages, where the
estimates of placement and global routing read hold 10 to 20 ps worse than
extraction: on release 1.2 the padded endpoints ended with a median of 26
to 29 ps of hold against a 12 ps target. It hung each bank's clock two tree
levels above its read gate, which brought the banks' clocks 25 to 30 ps
ahead at FF (45 ps at SS) and left 109 ps or more of setup into the banks
at 0.8 ns. Repair on extracted wires used the kit's delay cells in RVT. The
ECO still added 3,346 cells and the shift stage 1,808, and 4,468 of the
cells delayed scan inputs, in lanes and in the statistics unit. One such
link, ``u_lane[3].u_engine.slot_m[2]`` to ``slot_a[1]``, ran to a flop
clocked 26 ps later than its source, which the placement order of the chain
knew nothing of::

    141.40  clock network delay (propagated)      launch, slot_m[2]
    167.31  clock network delay (propagated)      capture, slot_a[1]
     -6.65  clock reconvergence pessimism
      8.35  library hold time (SDFHx1, SI)

The ECO column is the last round's setup. From run 3 on, the SLVT cells
then go back to LVT where their paths keep 5 ps, and the ECO ends at +9.3
(run 4), +6.8 (run 5), +5.9 (run 11) and +5.4 ps (run 12); all of run 12's
94 SLVT cells went back.

Run 2 orders each chain again once the tree stands, by clock net, latest
clock first in steps of 5 ps. The chains keep their flops and their pins.
Hold cells fell to 1,345, and the shift stage needed 88. A sign-off slack
run of this layout at 1.25 GHz read +13.1 ps of setup and +9.2 ps of hold,
with the target at 9 ps. Run 3 built the tree with no useful skew, which
``make useful-skew`` had shown no register of release 1.2 needed; the tree
came out as before, so the builder had spent none, and the skew that the
hold paths see is the tree's own balance. Run 4 raised the target to 11.1
ps (6 ps plus the 5.05 ps of run ``recovery-1``), for 1,724 cells.

Runs 6 and 7 tried the router's power recovery on the global routes, with
and then without a setup margin. It changed no cell: the step prices power
by the activity of a test, which the flow does not give it. It was dropped.
Run 5's layout, rebuilt as run 8, passed every check of a whole sign-off
run at 1.25 GHz but the comparison with the recorded figures, which a
release records again.

With run ``area-2``'s netlist (run 9) the equal shares of the scan stitch
put chain 13's flops more than 10 um west of its output pin, which stands
where release 1.1 placed it, and ``make check-floorplan`` failed. Cutting
at the pins made the chains 459 to 1,271 flops long, so run 11 searches for
the shortest longest chain for which every cut stays within 9 um of the
point between two chains' pins: 892 flops at most, against 886 in release
1.2.

Run 12 added the clock gates of run ``power-1``. Its logic power at the
workload at 1.125 GHz, TT, was 22.94 mW against release 1.2's 25.65 mW
(sign-off's power check, run with ``make power-groups``)::

    clock network        4.369      registers            9.366
    combinational        8.901      hold buffers         0.138
    spare cells          0.129      leakage              1.325
    logic power (total less SRAMs) 22.939 mW of 72.563 mW
    PASS  logic power 22.939 mW, limit 24.360 mW

and ``make hold-buffers`` found 1,845 hold cells, 112.5 um2, all added in
the functional ECO (HB1xp67 1,686, HB2xp67 34, HB3xp67 42, HB4xp67 56, BUFx2
16 and BUFx4 11 from the setup repair of the tree and route stages)::

    PASS  1845 hold cells, limit 3600
    PASS  112.5 um2 of hold cells, limit 277.0 um2

The two limits of ``make recovery-targets`` were seen to fail on the same
layout with limits set too low::

    FAIL  1845 hold cells, limit 1000
    FAIL  112.5 um2 of hold cells, limit 100.0 um2
    FAIL  logic power 22.939 mW, limit 22.000 mW

and ``make useful-skew`` fails on a layout it cannot read
(``FAIL  inputs  ODB-0421`` on an empty DEF).

The first version of the ordering had a fault, found on another netlist in
run ``power-1``: where repair had put one buffer in front of both the last
flop's link to ``scan_out`` and that flop's logic loads, the ordering moved
the buffer, and with it the logic loads, onto the chain's new last flop.
There, the buffer in front of ``u_lane[3].u_engine.bcast_data[16]`` and its
bank's write-data bit went onto ``slot_a[4]``, and the routed netlist wrote
wrong table bits in the workload run. The placed netlist, which CI proves
equal to the RTL, is stitched before this step, so only sign-off's own
equivalence and gate-level runs on the final netlist can see such a fault.
The tail of a chain is now taken behind such a buffer. Run 12's layout
passed both (sign-off at 1.25 GHz, 29 of 30 checks, all but ``record``).

Not run on these trial layouts: the shift and capture stages' own sign-off,
the hand-off views and the 1.125 GHz sign-off, which the release runs give.
