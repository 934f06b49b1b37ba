=================================================================
signoff-15: release 1.5, both parts laid out anew and signed off
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``cf09996``, with an empty build folder, in 154 minutes at 8 layout
threads; a CI run shared the machine from its 19th to its 53rd minute, and
another from its 140th. That commit holds the mended controller (run ``first-frame-1``), the new ``regs`` bench
run, the scan reordering that follows CKINVDC cells, and the SRAM budgets of
the new layouts in the integration notes. ``make signoff`` no longer holds
the layouts to release 1.3's DEF and release 1.4's files.

The run rebuilt release 1.1 at its own commit (final DEF MD5
``1c0bdd1f...``) for the part's pin comparison and laid out both levels from
synthesis. Their final DEFs (part ``fda36131...``, derivative
``82fc48cf...``) are those of the layouts of run ``first-frame-1``, built
from the same sources in the working tree. The sign-off command then ran on
the three configurations, one at a time::

    SIGNOFF PASS vence_gmc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vence_gmc_e3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again with the new layouts' figures.
The own checks of each level followed, and the run ended with ``make
signoff: PASSED``.

=============================  ==================================  ==================================
own check                      ``vence_gmc``                       ``vence_gmc_e3``
=============================  ==================================  ==================================
``make check-floorplan``       passed, starting utilization 51.6%  passed, starting utilization 52.0%
``make stall-broadcast``       stall 233.7 to 279.8 ps, broadcast  stall 224.5 to 292.8 ps, broadcast
                               316.4 to 470.8 ps (1.125 GHz);      403.5 to 465.8 ps
                               144.7 to 190.8 ps and 227.4 to
                               381.8 ps (1.25 GHz)
``make check-final``           1 SLVT cell of 67,867               0 SLVT cells
``make clock-insertion``       ``clk`` 280.2, ``cfg_clk`` 278.2    ``clk`` 269.6, ``cfg_clk`` 271.2
                               ps at SS                            ps at SS
``make useful-skew``           passed                              not a check of this level
``make recovery-targets``      1,563 hold cells, 96.0 um2, logic   not a check of this level
                               power 23.501 mW (limit 24.36)
``make hold-cells``            (in recovery-targets)               1,261, 78.0 um2
``make signoff-power``         (in recovery-targets)               18.204 mW of logic
``make xcheck``                passed                              passed
``make scan-shift``            16 chains, 13,050 flops             16 chains, 10,804 flops
``make engine-count``          stops at 2 and 5, elaborates 3, 4   stops at 2 and 5, elaborates 3, 4
``make reset-frames``          6 runs passed                       6 runs passed
``make sram-budget``           passed, both grades, every budget   passed, every budget as in the
                               as in the integration notes         integration notes
``signoff-hold-correlation``   11.1 ps less 2.94 ps leaves         11.1 ps less 2.01 ps leaves
                               8.16 ps (``vence_gmc_fast``, shift  9.09 ps (every mode)
                               and capture)
=============================  ==================================  ==================================

Sign-off figures against release 1.4.2 (run ``signoff-14``):

==============================  ==================  ==================  ==================
figure                          ``vence_gmc``       ``vence_gmc_fast``  ``vence_gmc_e3``
==============================  ==================  ==================  ==================
setup slack, SS                 +99.4 -> +103.5 ps  +10.4 -> +14.5 ps   +27.9 -> +33.4 ps
hold slack, FF, every mode      +10.6 -> +10.4 ps   +10.6 -> +10.4 ps   +9.6 -> +10.7 ps
power at the workload, TT       72.6 -> 73.1 mW     80.6 -> 81.2 mW     57.5 -> 57.5 mW
cell area                       10,323 -> 10,545    10,323 -> 10,545    8,367 -> 8,329
                                um2                 um2                 um2
cells after synthesis           57,109 -> 57,110    57,109 -> 57,110    46,885 -> 46,638
port skew                       22.1 -> 19.8 ps     22.1 -> 19.8 ps     17.4 -> 15.0 ps
==============================  ==================  ==================  ==================

The part's placed cells grew by 222 um2 (2.1%), from a netlist with two
flops more and 57,110 cells against 57,109, while its hold cells fell from 1,845 (112.5 um2) to
1,563 (96.0 um2). Where the rest of the growth lies was not traced; a small
change to the netlist moves placement and every repair after it, and
nothing in the flow was changed to steer it. The logic power, 23.50 mW,
stays below release 1.3's target of 24.36 mW.

Lines of the checks that changed most::

    vence_gmc_fast  fakeram_256x64   setup at SS, at most                55.0   208.75     208 PASS  func     addr_in    +0.000  u_lane[2].u_engine.table_write_odd$_DFF_P_/QN -> u_lane[2].u_bank_odd.u_macro/addr_in[2]
    vence_gmc_e3    fakeram7_256x32  setup at SS, at most                55.0   443.35     443 PASS  func     wd_in      +0.000  u_stats.bank_wdata[7]$_DFF_P_/QN -> u_stats.u_bank[0].u_macro/wd_in[7]
    PASS  repair target 11.10 ps less 2.01 ps (at u_lane[0].u_bank_odd.rdata[33]$_DFF_P_/SI, of 613 endpoints under 20 ps) leaves 9.09 ps at sign-off, against 6.00 ps
    make signoff: PASSED

The layout pictures in ``runs/`` are the new layouts, drawn from these final
DEFs by ``make readme-picture``. Not run here: ``signoff run --release``,
which follows on the release commit (run ``release-1.5``).
