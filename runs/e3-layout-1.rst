=========================================================
e3-layout-1: the derivative on its outline, first layout
=========================================================

The derivative's outline was fixed from its first synthesized netlist
(floorplan specification, Three-engine derivative) and the layout was built
on it from an empty ``build/vence_gmc_e3/`` with ``make LEVEL=vence_gmc_e3
final gds handoff`` at commit ``f42e3a5``, at 8 layout threads. The flow ran
from synthesis to the GDS in 2 minutes 56 seconds. Nothing in the flow was
tuned for the derivative: it runs the part's scripts with the derivative's
settings, and closes at the 1.125 GHz clocks, its one grade.

.. image:: layout_vence_gmc_e3.png
   :alt: the derivative's routed layout, west end left

Congestion
==========

The rows above the banks are 25.5 um high, where the part has 34 um, and
they carry the pixel bus, the stall spine, the broadcast and the clock
trunk. The global route was read before detailed routing. The first routes
overflowed by 2,840 tracks on 1,996 gcell edges, and four extra iterations
cleared it::

    Overflow of the first routes: 2840 tracks on 1996 gcell edges, 456 edges short of tracks.
    Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    Tightest area (320.3, 41.0) (322.6, 43.3) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

=====  =================  =================  ===============
layer  usage, derivative  usage, part (1.3)  overflow, final
=====  =================  =================  ===============
M2     14.6%              15.1%              0
M3     23.8%              23.7%              0
M4     31.8%              32.7%              0
M5     12.5%              12.2%              0
M6     30.3%              31.3%              0
M7     13.6%              14.2%              0
total  20.9%              21.3%              0
=====  =================  =================  ===============

The lower rows are not the tight spot. M6, which carries the strip's buses
along the rows, is used a point less than in the part, because the derivative
has one lane fewer to reach. The tightest gcell lies at the top of the first
statistics bank, where the statistics unit's wiring turns into the rows, and
is the only one above 100%. Detailed routing ended with no violation.

Results
=======

A sign-off run on the final layout (``signoff run signoff/vence_gmc_e3.toml``
without ``--record``) passed 28 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the derivative yet::

    figures: bench_pixels_per_cycle=0.5981 bench_latency_cycles=45 bench_stall_ratio=1.105 bench_gapped_pixels_per_cycle=0.5997 synth_cells=46885 die_area_um2=24697 ... power_mw=57.479 period_ns=0.889 setup_slack_ns=0.027939 hold_slack_ns=0.00963
    SIGNOFF FAIL vence_gmc_e3 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the level all passed:

===========================================  ============  =======================================
check                                        target        result
===========================================  ============  =======================================
starting utilization (make check-floorplan)  52.0%         52.0%
setup slack, func, SS                        >= 0          +27.9 ps (flow after its ECO: +22.2 ps)
hold slack, FF, func / shift and capture     >= 6 ps       +9.8 / +9.6 ps
stall slack per lane, SS                     > 0           178.8, 206.6, 226.2 ps
broadcast slack per lane, SS                 > 0           301.2, 330.7, 413.1 ps
clock insertion at the port registers, SS    < 300 ps      272.3 ps (clk), 261.4 ps (cfg_clk)
hold cells, number and area                  <= 2,980,     1,588, 96.8 um2
                                             <= 229.3 um2
SLVT share of cells                          <= 28%        0% (no cell)
static IR drop                               <= 3%         1.33% (estimate)
power at the workload, TT                    n/a           57.5 mW (estimate), 39.3 mW of it SRAMs
===========================================  ============  =======================================

The hold-cell limits are release 1.3's scaled by the derivative's 10,802
flops against the part's 13,048 (review table, row D3).

Before and after the outline
============================

================================  ===================  ==================
figure                            placeholder outline  derived outline
                                  (run ``levels-1``)   (this run)
================================  ===================  ==================
die                               343.008 x 71.82 um   343.872 x 71.82 um
starting utilization              52.2%, FAIL          52.0%
setup slack after the ECO (flow)  +18.4 ps             +22.2 ps
hold cells                        1,199                1,588
================================  ===================  ==================

The placeholder run used the RTL before the calendar fix, so its netlist had
18.7 um2 more logic; its figures are shown for the outline only.

What was not done
=================

The layout was not tuned. Hold at FF is 9.6 ps in shift and capture, 1.0 ps
less than the part's; the flow repairs to the part's 11.1 ps target, and
the difference between the flow's hold and sign-off's was not measured for
the derivative. The 1.25 GHz constraints were not applied: the derivative has
one grade.
