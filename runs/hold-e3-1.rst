=========================================================
hold-e3-1: the flow's hold against sign-off's, derivative
=========================================================

The flow repairs hold to 11.1 ps at FF. That target is the 6 ps that
sign-off must keep plus 5.05 ps, the most by which the flow's timer read an
endpoint within reach of the repair better than sign-off did. The 5.05 ps was
measured on the part alone (run record ``recovery-1``, release 1.2 at
1.25 GHz). This run measures the same difference on the three-engine
derivative's routed database, to see whether the target still leaves 6 ps
there. Nothing in the layout changed.

The database is release 1.4's derivative as ``make signoff`` built it in run
``signoff-12`` (final DEF MD5 ``ba62dfc1c522512cf0e6608ea9782e80``), read at
the derivative's own constraints, 1.125 GHz, which are those that its flow
times. Command, from a checkout of 5b17e2c whose build folder held that run::

    make LEVEL=vence_gmc_e3 RECOVERY_ROOT=. RECOVERY_NAME=vence_gmc_e3 hold-correlation

It runs ``signoff run signoff/vence_gmc_e3.toml --only slack`` (54 of 54
items passed, setup +27.9 ps, hold +9.63 ps, as in ``signoff-12``), the flow's
per-endpoint hold report at FF in each mode, and the comparison script.

Result
======

=====================================  ==============  ==============  ==============
flow minus sign-off, ps                func            shift           capture
=====================================  ==============  ==============  ==============
endpoints                              33,386          22,341          22,341
worst hold, flow / sign-off            11.70 / 9.78    11.39 / 9.63    11.39 / 9.63
median (1% to 99%)                     +0.80 (-6.05    +0.76 (-6.58    +0.75 (-10.86
                                       to +3.51)       to +3.53)       to +3.51)
flow most optimistic, all endpoints    +12.84          +12.84          +12.84
flow most pessimistic                  -22.14          -22.14          -22.14
over 4 ps apart (flow optimistic)      886 (215)       771 (127)       1,151 (126)
=====================================  ==============  ==============  ==============

By sign-off's hold, in ``func`` (shift and capture give 693 and 694
endpoints under 20 ps, with +4.43 ps at the same endpoint):

=======================  =========  ======  ====================  ======================================
sign-off hold            endpoints  median  flow most optimistic  endpoint
=======================  =========  ======  ====================  ======================================
under 20 ps              694        +0.52   +4.93                 ``u_ingress.skid_beat[18]$_DFF_P_/D``
20 to 50 ps              16,258     +0.75   +6.73                 ``u_cordic.g_stage[4].x_q[3]$_DFF_P_/D``
50 to 100 ps             13,735     +1.01   +9.17                 ``u_lane[2].u_engine.q_data[113]``
100 ps and over          2,699      +0.27   +12.84                ``u_merge.g_back[0].result_q[58]``
=======================  =========  ======  ====================  ======================================

Lines of the report::

    flow most optimistic: +12.84 ps at u_merge.g_back[0].result_q[58]$_DFF_P_/D (flow 178.21, sign-off 165.37)
    at sign-off's worst endpoint u_ingress.skid_valid$_SDFF_PP0_/D: flow 12.04, sign-off 9.78 ps
    under 20                   694    +0.52                  +4.93  u_ingress.skid_beat[18]$_DFF_P_/D

Reading
=======

On the endpoints within reach of the repair the flow reads hold at most
4.93 ps better than sign-off, against 5.05 ps on the part. An endpoint that
the flow leaves at 11.1 ps therefore reads at least 11.1 - 4.93 = 6.17 ps at
sign-off, so the target still leaves 6 ps on the derivative and stays as it
is. Sign-off's worst hold is 9.63 ps (shift and capture) and 9.78 ps
(``func``), 2.3 ps and 1.8 ps below the flow's worst at the same endpoint.

Over all endpoints the difference reaches 12.84 ps (part 12.39 ps), but only
where sign-off reads more than 100 ps of hold, which no repair target near
11 ps touches. The target rests on the endpoints under 20 ps, as on the part
(review table, row A7). A later layout that leaves endpoints under 20 ps with
a larger difference would need this run again. It is not part of
``make signoff``.
