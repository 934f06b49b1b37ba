=====================================================
recovery-1: power and hold of the release 1.2 layout
=====================================================

Release 1.3 is to take back the area and power that the 1.25 GHz grade and
the hold repair spent, so we first measured where they go on the release 1.2
routed database. ``make release-1.2`` rebuilt it at its own commit
``1295701`` at 8 threads, and its final DEF came out with MD5
``fde3c9d2...``, as released. Every figure below comes from that database
and from the runs in this table, which the make targets started with their
own output folders under ``build/recovery/release-1.2``:

====================  ===========================================================  ========================
make target           what it ran                                                  run (output folder)
====================  ===========================================================  ========================
``power-groups``      ``signoff run signoff/vence_gmc.toml --only power`` and the  ``power_vence_gmc``,
                      same for ``vence_gmc_fast.toml``, then                       ``power_vence_gmc_fast``
                      ``scripts/power_groups.py`` on each
``hold-buffers``      ``scripts/report_hold_paths.tcl`` in the router, once per    ``hold_paths_func``,
                      mode on ``final.odb``, then ``scripts/hold_buffers.py``      ``hold_paths_shift``,
                                                                                   ``hold_paths_capture``
``hold-correlation``  ``signoff run signoff/vence_gmc_fast.toml --only slack``,    ``slack_vence_gmc_fast``
                      then ``scripts/hold_correlation.py`` per mode
====================  ===========================================================  ========================

The sign-off runs ran in the rebuilt tree (``build/release-1.2/src``), one at
a time, and each ended in ``SIGNOFF PARTIAL`` with its one check passed::

    PASS  power        4 of 4 items passed, 472 s       figures: power_mw=75.271
    PASS  power        4 of 4 items passed, 469 s       figures: power_mw=83.574
    PASS  slack        54 of 54 items passed, 370 s     figures: period_ns=0.8 setup_slack_ns=0.013236 hold_slack_ns=0.009662

The hold reports ran with ``LAYOUT_THREADS=4``. The same targets measure the
release 1.3 layout with ``RECOVERY_ROOT=. RECOVERY_NAME=NAME``.

Power by group
==============

Sign-off's power check writes the power of every instance at the workload
(``test=workload``, TT) to ``power/instances.tsv``. The script groups that
table and adds each macro's stated power (``power.macro_mw``), which
sign-off adds on top of the table. The clock network is every cell between
the clock ports and the clock pins: the trunk and tree buffers, the 260 clock
gates, the test clock mux and the SRAM clock buffers. Hold buffers are the
instances named ``hold*``, which is the name the flow's hold repair gives
them. The spare cells are kept apart, since they do no work, although their
92 flops are clocked.

===========================  ============  ============
group, mW                    1.125 GHz     1.25 GHz
===========================  ============  ============
clock network (1,289 cells)  5.208         5.788
registers (13,604)           10.575        11.750
combinational (52,015)       9.042         10.045
hold buffers (7,205)         0.690         0.767
spare cells (598)            0.131         0.145
SRAMs (10)                   49.624        55.079
of which stated power        18.000        20.080
total                        75.271        83.574
logic (total less SRAMs)     25.646        28.495
===========================  ============  ============

Leakage is 1.330 mW at both clocks, and 1.289 mW of it is the SRAMs'. The
logic leaks 0.041 mW: registers 0.011, combinational 0.025, clock network
0.003, hold buffers 0.001 and spare cells 0.001. Without their leakage the
groups draw 5.205, 10.564, 9.018, 0.689 and 0.130 mW at 1.125 GHz.

The groups add up to sign-off's total at both clocks, and the script fails
when they don't. Its clock network equals sign-off's own ``clock_power_mw``
(5.208 and 5.788 mW). Sign-off counts the spare flops as sequential, so its
``sequential_power_mw`` is their 0.130 mW above our registers (10.705 against
10.575 at 1.125 GHz). The release 1.3 target of 5% less logic power at
1.125 GHz is 24.36 mW or less against these 25.646 mW. The hold buffers draw
only 0.69 mW, so removing half of them gives back about a quarter of the
1.28 mW that the target asks for. The SRAM figures are estimates, because
the macros have a typical view only and their power is what Liberty and the
stated power give.

Hold buffers by mode and class
==============================

The report times the final database as ``flow/hold.tcl`` does: the router's
own extraction, the SPEF at both corners, then the constraints (the flow's
functional constraints at the 1.25 GHz clocks, or the shift or capture
constraints). A buffer's mode is the first stage database that holds it
(``cts``, ``route`` and ``eco`` are ``func``, then ``hold_shift`` and
``hold_capture``). Its class is that of the endpoint it reaches, through any
further buffers and, where a load is a gate, through the worst hold paths of
that gate's pin. Where a buffer reaches several endpoints, the one with the
worst hold slack in the buffer's mode decides (144 buffers reach more than
one class). A path that starts at an input port counts as a port path
whatever its endpoint.

==================================  =====  =====  =====  ====  =====  =====
class                               func          shift        all
                                    cells  um2    cells  um2   cells  um2
==================================  =====  =====  =====  ====  =====  =====
scan input (SI)                     4,384  337.2  718    52.3  5,102  389.6
SRAM data (``wd_in``)               639    52.1   74     5.4   713    57.5
SRAM address (``addr_in``)          183    15.1   8      0.6   191    15.7
SRAM enable (``we_in``, ``ce_in``)  12     1.0    1      0.1   13     1.1
port                                200    16.9   85     6.7   285    23.7
register D, lanes 0 to 3            353    26.6   442    32.2  795    58.8
of these in the engines             219    16.7   262    19.1  481    35.8
of these in the compressors         134    9.9    180    13.1  314    23.0
register D, ``u_cordic``            44     3.2    0      0.0   44     3.2
register D, ``u_control``           25     2.0    0      0.0   25     2.0
register D, ``u_dispatch``          20     1.5    0      0.0   20     1.5
register D, ``u_stats``             4      0.3    11     0.8   15     1.1
register D, ``u_ingress``           1      0.1    1      0.1   2      0.1
all                                 5,865  456.2  1,340  98.2  7,205  554.4
==================================  =====  =====  =====  ====  =====  =====

The capture stage added none. By stage, clock tree 2,838, routing 1,411, ECO
1,616 and shift 1,340, and none was removed afterwards. By master, 6,205
BUFx2 (452.3 um2; 4,884 func, 1,321 shift) and 1,000 BUFx4 (102.1 um2; 981
func, 19 shift). Per lane, the D-pin buffers are 140, 91, 118 and 132 in the
engines and 79, 74, 46 and 115 in the compressors (lanes 0 to 3).

The scan inputs take 71% of the cells and 70% of the area, most of them in
functional repair, since the SI hold check is timed in every mode. The SRAM
pins take 917 cells (74.3 um2), far fewer than the half of the functional
repair that the block plan (section Power and area recovery) allowed for
them.

Skew is the capture clock's arrival minus the launch clock's on the worst
hold path to the endpoint, at FF in the buffer's mode, one value per
endpoint. Launch arrivals are early and capture arrivals late, each with its
derate, and the credit for the common clock path (CRPR) is given beside it.
For a path from an input port, the launch is the port's arrival, which the
constraints tie to the clock at the port registers.

=============================  =====  ======  ============  ============
class                          paths  median  range         CRPR credit
                                      (ps)    (ps)          (ps, median)
=============================  =====  ======  ============  ============
scan input                     4,934  24.5    9.5 to 39.7   9.1
SRAM data                      418    17.7    11.8 to 24.5  8.9
SRAM address                   76     16.5    8.5 to 25.2   9.0
SRAM enable                    7      21.5    12.7 to 23.4  16.0
port                           200    15.6    11.3 to 26.9  0.0
register D, lane 0 engine      140    25.5    18.7 to 29.1  9.0
register D, lane 1 engine      91     23.1    19.2 to 30.8  8.9
register D, lane 2 engine      117    27.0    23.5 to 32.1  13.1
register D, lane 3 engine      121    29.3    19.5 to 31.7  6.7
register D, lane 0 compressor  79     24.2    20.3 to 26.6  9.0
register D, lane 1 compressor  74     22.3    15.1 to 27.2  8.9
register D, lane 2 compressor  46     23.0    20.2 to 27.3  9.3
register D, lane 3 compressor  115    19.8    17.6 to 27.1  6.7
register D, ``u_cordic``       44     29.0    24.2 to 33.4  9.0
register D, ``u_control``      24     29.3    20.0 to 33.2  0.0
register D, ``u_dispatch``     20     28.9    24.2 to 32.1  9.0
register D, ``u_stats``        15     27.8    26.0 to 29.1  13.8
register D, ``u_ingress``      2      24.0    24.0          13.8
=============================  =====  ======  ============  ============

Every repaired class has the capture clock late, by 15 to 30 ps at the
median, of which CRPR returns about 9 ps. The register paths in the engines,
the CORDIC, the controller and the dispatcher see the most. The ports and
the SRAM address and data pins see the least (15.6, 16.5 and 17.7 ps), so
the SRAM buffers stand mostly for the macro's own hold check and not for
skew.

The flow's hold against sign-off's
==================================

The flow's hold per endpoint comes from the same report (the router's
timing, constraints after the parasitics). Sign-off's is the ``slack min
hold`` rows of ``timing/MODE/FF/sta.tsv`` of run ``slack_vence_gmc_fast``,
whose constraints are the ones the flow reads. Both see the same endpoints
in every mode (41,933 in ``func``, 28,069 in ``shift`` and ``capture``).
Positive differences are endpoints where the flow reads more hold than
sign-off.

=====================================  ==============  ==============  ==============
flow minus sign-off, ps                func            shift           capture
=====================================  ==============  ==============  ==============
worst hold, flow / sign-off            11.96 / 9.66    11.96 / 9.66    11.96 / 9.66
median (1% to 99%)                     +0.58 (-6.66    +0.64 (-7.05    +0.62 (-9.72
                                       to +3.56)       to +3.59)       to +3.58)
flow most optimistic                   +12.39          +12.39          +12.39
flow most pessimistic                  -14.14          -14.14          -18.63
endpoints differing by more than 1 ps  17,131 (12,403  10,815 (8,481   10,912 (8,270
(of them with the flow optimistic)     optimistic)     optimistic)     optimistic)
more than 2 ps                         6,231 (2,949)   3,707 (2,097)   4,021 (2,036)
more than 4 ps                         1,315 (299)     1,218 (189)     1,634 (187)
=====================================  ==============  ==============  ==============

The worst differences stand far from the repair's reach::

    flow most optimistic: +12.39 ps at u_merge.g_back[0].result_q[51]$_DFF_P_/D (flow 181.24, sign-off 168.85)
    flow most pessimistic: -14.14 ps at u_cordic.g_stage[5].x_q[13]$_DFF_P_/D (flow 66.86, sign-off 81.00)
    at sign-off's worst endpoint u_cordic.g_stage[1].pixel_q[12]$_DFF_P_/SI: flow 12.23, sign-off 9.66 ps

By sign-off's slack (``func``; shift and capture give the same worst values):

=======================  =========  ======  ====================  ============================================
sign-off hold            endpoints  median  flow most optimistic  endpoint
=======================  =========  ======  ====================  ============================================
under 20 ps              2,606      +0.51   +5.05                 ``u_lane[2].u_bank_odd.u_macro/addr_in[1]``
20 to 50 ps              19,830     +0.66   +6.35                 ``u_cordic.g_stage[3].z_q[15]$_DFF_P_/D``
50 to 100 ps             17,669     +0.44   +10.06                ``u_lane[3].u_compress.ratio_product_3[8]``
100 ps and over          1,828      -0.60   +12.39                ``u_merge.g_back[0].result_q[51]``
=======================  =========  ======  ====================  ============================================

Under 20 ps every endpoint has the same start point in both timers, and 60
of the 2,606 read more than 2 ps better in the flow (24 scan inputs, 22 SRAM
data pins, 12 D pins, 2 SRAM address pins), so the difference there lies in
the delays and wires, not in the choice of path. We did not trace it
further.

The key number is the worst amount by which the flow reads hold better than
sign-off. Over all endpoints it is 12.39 ps, which puts the new repair target
at 6 + 12.39 = 18.39 ps. That difference, though, shows only on endpoints
with more than 100 ps of hold. On the 2,606 endpoints under 20 ps at
sign-off, the only ones that a target near 11 to 18 ps can reach on this
layout, it is 5.05 ps, which would give 6 + 5.05 = 11.05 ps. The report
runs again on the new layout, where fewer buffers leave more endpoints near
the target, and the figure for the endpoints in reach must be read from
that run before the target is fixed.

Checks seen to fail
===================

Each script was run on a bad input and stopped with its error and exit 1:

::

    $ python3 scripts/power_groups.py /tmp/badpower/missing build/release-1.2/src/build/vence_gmc/final.v build/release-1.2/src signoff/vence_gmc.toml
    error: /tmp/badpower/missing/power/instances.tsv is missing
    $ python3 scripts/power_groups.py /tmp/badpower/class ...          (one INVx1 renamed SRAMLIKEx1)
    error: /tmp/badpower/class/power/instances.tsv:371989: no group for rebuffer1 (SRAMLIKEx1_ASAP7_75t_L)
    $ python3 scripts/power_groups.py /tmp/badpower/cut ...            (table cut at 20 MB)
    error: /tmp/badpower/cut/power/instances.tsv:377212: 4 fields
    $ python3 scripts/power_groups.py /tmp/badpower/cut ...            (table cut at 400,000 lines)
    FAIL  groups add up to 35.258045 mW, sign-off gives 75.270782 mW

    $ python3 scripts/hold_buffers.py /tmp/bad/missing build/release-1.2/src/build/vence_gmc
    error: /tmp/bad/missing/hold_endpoints_shift.tsv is missing
    $ python3 scripts/hold_buffers.py /tmp/bad/class ...               (an endpoint renamed to a macro's clk pin)
    error: hold13809: no class for endpoint u_lane[0].u_bank_even.u_macro/clk
    $ python3 scripts/hold_buffers.py /tmp/bad/cut ...                 (capture table cut at 20,000 lines)
    error: /tmp/bad/cut/hold_endpoints_capture.tsv: no closing row count, so the table may be cut short

    $ make LAYOUT_THREADS=4 RECOVERY_ROOT=/tmp/badtree RECOVERY_NAME=bad build/recovery/bad/hold_endpoints_func.tsv
    (final.odb cut at 5 MB: the router stops at read_db, line 15 of the script)
    make: *** [Makefile:307: build/recovery/bad/hold_endpoints_func.tsv] Error 1

    $ python3 scripts/hold_correlation.py build/recovery/release-1.2/hold_endpoints_func.tsv /tmp/badcorr/missing.tsv
    error: /tmp/badcorr/missing.tsv is missing
    $ python3 scripts/hold_correlation.py ... /tmp/badcorr/sta_cut.tsv  (sign-off's table cut at 60,000 lines)
    error: /tmp/badcorr/sta_cut.tsv: no line 'worst min', so the hold rows may be cut short
    $ python3 scripts/hold_correlation.py ... /tmp/badcorr/sta_less.tsv (one endpoint taken out)
    error: endpoints differ: 1 only in the flow's timing (first ['u_lane[2].u_bank_odd.u_macro/addr_in[1]']), 0 only in sign-off's (first [])
    $ python3 scripts/hold_correlation.py /tmp/badcorr/hold_endpoints_cut.tsv ...  (flow's table cut at 30,000 lines)
    error: /tmp/badcorr/hold_endpoints_cut.tsv: no closing row count, so the table may be cut short

Not run or unchecked
====================

* The flow-to-sign-off comparison ran at the 1.25 GHz grade only, whose
  clocks the flow reads. Hold does not depend on the period here, and the
  1.125 GHz grade's sign-off gave the same +9.7 ps in run ``signoff-10``,
  but its per-endpoint table was not compared.
* The cause of the per-endpoint differences (extraction, delay calculation
  or derates) was not traced.
* Skew is given per class for the worst path of each endpoint only. A
  buffer's other endpoints, and the paths of other classes that share it,
  are not counted.
* Power is at TT on the sign-off workload without glitches, as sign-off
  computes it. The SRAM figures are estimates.
* Synthesized area by unit and kind against release 1.0 is not part of this
  record.
