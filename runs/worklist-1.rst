==========================================
worklist-1: release 1.1 timed at 1.25 GHz
==========================================

Before any RTL change for the 1.25 GHz grade, the release 1.1 routed layout
(rebuilt from commit ``7dbf1a1``, final DEF MD5 ``1c0bdd1f...``) was timed
with the grade's constraints, with no layout change. The sign-off command's
timing group did the timing::

    signoff run signoff/vence_gmc_fast.toml -D layout=build/vence_gmc_eco --only timing

It extracted the layout afresh and timed ``func``, ``shift`` and ``capture``
at SS, TT and FF. The failing endpoints were grouped from its per-endpoint
table (``timing/func/SS/sta.tsv``). The crossing slacks, the stall and
broadcast per lane and the clock insertion at the port registers come from
our own reports (``flow/clock_crossing_slack.tcl``,
``scripts/report_stall_broadcast.tcl`` and
``scripts/report_clock_insertion.tcl``) on the same layout.

Failing endpoints
=================

Only setup in ``func`` at SS fails. Hold passes in every mode at FF (worst
+14.4 ps in ``func`` and +11.0 ps in ``shift`` and ``capture``), and
``shift`` and ``capture`` have 2.49 ns of setup at their 4 ns clock.

::

    fail setup/func/SS: -0.061472 ns (at least 0), s_axis_tuser to
      u_ingress.lines_left[10]$_SDFFE_PP0P_/D; 649 of 39463 endpoints miss, by 14.72 ns in all

================================  =========  ==========  ===========
group                             endpoints  worst (ps)  total (ps)
================================  =========  ==========  ===========
``clk`` register to register      619        -57.1       -14,206.6
ports                             30         -61.5       -512.8
``cfg_clk`` register to register  0          passes
crossings                         0          passes
SRAM pins                         0          passes
================================  =========  ==========  ===========

By unit of the endpoint, the lanes hold 487 of them (engines and
compressors), the CORDIC 126, the controller 20, statistics 6, the ingress 6
and the dispatcher 4.

Worst paths by family
=====================

=======  ======================================================================
slack    start and end (``k`` is any lane, ``i`` any CORDIC stage)
=======  ======================================================================
-61.5    ``s_axis_tuser`` to ``u_ingress.lines_left`` (13 cells behind the pin)
-57.1    ``u_lane[k].u_compress.square_2`` to ``correction_3``
-54.4    ``u_lane[k].u_compress.scaled_4`` to ``cp_5`` (``ct_5`` -44.5, ``i_5`` -45.7)
-54.1    ``u_lane[k].u_compress.ratio_3`` to ``scaled_4``
-52.1    ``u_cordic.g_stage[i].g_y.y_q`` to ``g_stage[i+1].g_y.y_q``
-51.2    ``s_axis_tlast`` to ``u_ingress.lines_left``
-50.8    ``u_lane[k].u_engine.r_data`` to ``even_address_a`` (``odd_address_a`` -50.2)
-50.8    ``u_lane[k].u_engine.cusp_count_a`` to ``slot_m`` (``active_focus`` -50.4)
-49.0    ``u_ingress.out`` to ``u_cordic.g_stage[1].x_q``
-48.4    ``u_lane[k].u_bank_even.rdata`` to ``u_engine.q_data`` (odd bank -44.8)
-47.7    ``u_lane[k].u_engine.q_data`` to ``r_data``
-45.8    ``u_cordic.g_stage[6].x_q`` to ``u_cordic.out``
-45.7    ``u_lane[k].u_engine.slot_r`` to ``slot_a``
-15.2    ``scan_en`` to scan-enable pins in ``u_cordic`` and ``u_dispatch``
=======  ======================================================================

The port family is the line counter of the ingress, whose next value is
decoded from ``tuser`` and ``tlast`` behind the pins, and the scan-enable
tree, which is timed like video in (355 ps) in ``func``. The rest are deep
stages of the compressor, the CORDIC and the engine's five-cycle step loop.

Crossings, stall and broadcast, clock insertion
===============================================

Slacks between the clocks, in ps, registers only (the hand-off SPEF):

==========================  =========  =========
direction                   setup, SS  hold, FF
==========================  =========  =========
``cfg_clk`` to ``clk``      +6.2       +28.6
``clk`` to ``cfg_clk``      +221.7     +36.7
==========================  =========  =========

The ``cfg_clk`` to ``clk`` path is ``u_regs.diff_gate`` into
``u_control.alpha``. It had 95.2 ps at 0.889 ns.

Stall and parameter broadcast per lane at SS, in ps:

=========  ===============  ===============  ==================
lane       stall, 0.8 ns    stall, 0.889 ns  broadcast, 0.8 ns
=========  ===============  ===============  ==================
0          103.2            192.2            325.7
1          87.9             176.9            322.4
2          117.1            206.1            306.9
3          121.0            210.0            306.4
=========  ===============  ===============  ==================

The ingress, the west end of the stall, has 85.2 ps at 0.8 ns. These figures
replace the ones that runs ``signoff-6`` and ``signoff-8`` recorded for the
same layouts (413.5 ps of stall at worst). That report extracted the wires
but timed without them, because the timer takes extracted wires only through
SPEF. It now reads them so, and its figures agree with sign-off's.

Clock insertion at the port registers at SS: ``clk`` 253.8 to 271.4 ps over
138 registers, ``cfg_clk`` 258.2 to 266.5 ps over 99 (FF: 145.6 to 160.3 and
146.6 to 152.9 ps). Sign-off's port skew is 25.1 ps against its 40 ps limit
at 0.8 ns.

Work list
=========

1. Ingress line counter, decisions a cycle early from registered state.
2. Compressor stages ``ratio_3``, ``square_2``, ``scaled_4``: work moved
   between neighbouring stages.
3. CORDIC stages, balanced over the seven cycles and the ingress output.
4. Engine step loop: next address and interpolation stages balanced, with no
   logic moved next to the SRAM pins (their view is typical only).
5. Controller: the ``cfg_clk`` to ``clk`` crossing into ``alpha`` and the
   filter products.
6. Scan-enable tree in ``func``, and the stall at the west end, by the
   layout.
