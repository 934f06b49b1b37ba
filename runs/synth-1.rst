=================================
synth-1: first synthesis by unit
=================================

The first synthesis of the full-size RTL, with register names kept, gave
60,924 cells (the ten macros included) and 13,990 registers, against the plan's
50,000 cells. The count is within the limit of 150,000 (1.5 times the
specification's 100,000), and ``NUM_ENGINES`` stays at 4: three engines would
save about 11,300 cells but miss both throughput limits.

=================  ===========  =======
unit               cells        flops
=================  ===========  =======
``u_lane[k]``      11,261 to    2,373
(each of four)     11,284
``u_stats``        4,708        1,740
``u_control``      3,979        1,033
``u_cordic``       3,670        591
``u_regs``         1,631        304
``u_dispatch``     651          317
``u_merge``        605          325
``u_ingress``      361          103
``u_egress``       208          79
``u_clocks``, top  13, 23       6, 0
=================  ===========  =======

A lane is larger than planned because every pass of the search carries the
pixel's full context round the five-slot loop, and the compressor holds
16 shadow and 16 active strengths. The statistics side register was dropped
after this run (64 flops on a stopped clock), which gives the 60,084 cells and
12,842 flops of the placed netlist.
