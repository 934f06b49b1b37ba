====
Runs
====

One row per run of the flow that decided something. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty; hold is at
the fast corner. A record of each run is beside this file.

================  =======  ==============  ========  ========  =========  ========  =======  ==========  ================================
run               commit   stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC      area (um2)  record
================  =======  ==============  ========  ========  =========  ========  =======  ==========  ================================
synth-1           f9afe20  synthesis       -667      -184,735  n/a        n/a       n/a      14,919      `synth-1 <synth-1.rst>`_
place-1           f9afe20  placement       +0.8      0         not timed  n/a       n/a      16,459      `place-1 <place-1.rst>`_
cts-1             ac090f9  clock tree      +8.5      0         +10        n/a       n/a      16,780      `cts-1 <cts-1.rst>`_
route-1           ac090f9  detailed route  +9.7      0         +8.1       4 edges   0        16,862      `route-1 <route-1.rst>`_
signoff-1         ac090f9  sign-off        +27.0     0         +3.7       n/a       0        16,862      `signoff-1 <signoff-1.rst>`_
signoff-2         ac090f9  sign-off        +26.2     0         +4.1       n/a       0        16,873      `signoff-2 <signoff-2.rst>`_
signoff-3         ac090f9  sign-off, PASS  +26.2     0         +6.5       n/a       0        16,992      `signoff-3 <signoff-3.rst>`_
signoff-4         a3c132d  sign-off, PASS  +26.2     0         +6.5       n/a       0        16,992      `signoff-4 <signoff-4.rst>`_
signoff-5         34c602b  sign-off, PASS  +28.7     0         +6.9       n/a       0        17,119      `signoff-5 <signoff-5.rst>`_
signoff-6         5e0c22b  sign-off, PASS  +27.3     0         +10.6      n/a       0        17,328      `signoff-6 <signoff-6.rst>`_
release-1.0       bf38dd6  sign-off, PASS  +27.3     0         +10.6      n/a       0        17,328      `release-1.0 <release-1.0.rst>`_
signoff-7         80d1d24  sign-off, FAIL  +28.0     0         +10.7      n/a       0        17,328      `signoff-7 <signoff-7.rst>`_
signoff-8         c10254b  sign-off, PASS  +27.5     0         +11.0      n/a       0        17,328      `signoff-8 <signoff-8.rst>`_
release-1.1       7dbf1a1  sign-off, PASS  +27.5     0         +11.0      n/a       0        17,328      `release-1.1 <release-1.1.rst>`_
worklist-1        7dbf1a1  timing only     -61.5     -14,720   +14.4      n/a       not run  17,328      `worklist-1 <worklist-1.rst>`_
grade-1/1         62fc4d1  global route    -64.3     not kept  not kept   none      not run  not kept    `grade-1 <grade-1.rst>`_
grade-1/2         62fc4d1  placement       -204.0    -34,363   not timed  n/a       n/a      16,684      `grade-1 <grade-1.rst>`_
grade-1/3         8170d27  timing only     -2.2      -2.2      +12.0      none      0        not kept    `grade-1 <grade-1.rst>`_
grade-1/4         3cb2ec8  ECO             +9.3      0         +11.7      none      0        not kept    `grade-1 <grade-1.rst>`_
grade-1/5         5f97eca  ECO             +5.4      0         +12.0      none      0        17,678      `grade-1 <grade-1.rst>`_
signoff-9         d8ca23a  sign-off, FAIL  +4.3      0         +10.6      n/a       0        17,678      `signoff-9 <signoff-9.rst>`_
grade-1/6         8da189c  ECO             +12.0     0         +11.9      none      0        not kept    `grade-1 <grade-1.rst>`_
grade-1/7         3422012  ECO             +8.6      0         +11.5      none      0        not kept    `grade-1 <grade-1.rst>`_
grade-1/8         dc6d2c8  ECO             +8.6      0         +11.5      none      0        17,666      `grade-1 <grade-1.rst>`_
signoff-10        dc6d2c8  sign-off, PASS  +13.2     0         +9.7       n/a       0        17,666      `signoff-10 <signoff-10.rst>`_
release-1.2       1295701  sign-off, PASS  +13.2     0         +9.7       n/a       0        17,666      `release-1.2 <release-1.2.rst>`_
recovery-1        1295701  power and hold  +13.2     0         +9.7       n/a       not run  17,666      `recovery-1 <recovery-1.rst>`_
area-1            e316fdd  ECO             +9.1      0         +11.8      2 edges   0        17,515      `area-1 <area-1.rst>`_
area-2            afc9395  ECO             +5.1      0         +11.6      none      0        16,906      `area-2 <area-2.rst>`_
power-1           676f0f5  final, power    -0.1      -0.1      +11.8      1 edge    0        17,042      `power-1 <power-1.rst>`_
recovery-2/1      8ccc0c0  ECO             +11.8     0         +9.0       none      0        17,465      `recovery-2 <recovery-2.rst>`_
recovery-2/2      8ccc0c0  ECO             +9.9      0         +9.7       none      0        17,346      `recovery-2 <recovery-2.rst>`_
recovery-2/4      f309d48  ECO             +9.3      0         +12.0      none      0        17,368      `recovery-2 <recovery-2.rst>`_
recovery-2/5      85b4fb6  ECO             +6.8      0         +11.6      none      0        17,156      `recovery-2 <recovery-2.rst>`_
recovery-2/8      85b4fb6  sign-off, FAIL  +14.0     0         +10.4      n/a       0        17,156      `recovery-2 <recovery-2.rst>`_
recovery-2/11     85ef528  ECO             +5.9      0         +12.6      none      0        16,909      `recovery-2 <recovery-2.rst>`_
recovery-2/12     3b18eb5  ECO             +5.4      0         +11.7      none      0        16,764      `recovery-2 <recovery-2.rst>`_
recovery-2/12     3b18eb5  sign-off, FAIL  +10.4     0         +10.6      n/a       0        16,764      `recovery-2 <recovery-2.rst>`_
signoff-11        3be9ad6  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `signoff-11 <signoff-11.rst>`_
release-1.3       0069b14  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `release-1.3 <release-1.3.rst>`_
bench-e3          f60a87a  RTL bench       n/a       n/a       n/a        n/a       n/a      n/a         `bench-e3 <bench-e3.rst>`_
levels-1          1ce857d  sign-off, FAIL  +99.4     0         +10.6      n/a       0        16,764      `levels-1 <levels-1.rst>`_
e3-layout-1       f42e3a5  sign-off, FAIL  +27.9     0         +9.6       none      0        13,282      `e3-layout-1 <e3-layout-1.rst>`_
signoff-12        6c35901  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `signoff-12 <signoff-12.rst>`_
signoff-12/e3     6c35901  sign-off, PASS  +27.9     0         +9.6       n/a       0        13,282      `signoff-12 <signoff-12.rst>`_
release-1.4       cbbf35c  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `release-1.4 <release-1.4.rst>`_
release-1.4/e3    cbbf35c  sign-off, PASS  +27.9     0         +9.6       n/a       0        13,282      `release-1.4 <release-1.4.rst>`_
hold-e3-1         5b17e2c  timing only     +27.9     0         +9.6       n/a       not run  13,282      `hold-e3-1 <hold-e3-1.rst>`_
reset-frames-1    66394b0  RTL bench       n/a       n/a       n/a        n/a       n/a      n/a         `reset-frames-1 <reset-frames-1.rst>`_
signoff-13        66394b0  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `signoff-13 <signoff-13.rst>`_
signoff-13/e3     66394b0  sign-off, PASS  +27.9     0         +9.6       n/a       0        13,282      `signoff-13 <signoff-13.rst>`_
release-1.4.1     2a37e7d  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `release-1.4.1 <release-1.4.1.rst>`_
release-1.4.1/e3  2a37e7d  sign-off, PASS  +27.9     0         +9.6       n/a       0        13,282      `release-1.4.1 <release-1.4.1.rst>`_
sram-budget-1     6e86689  timing only     +10.4     0         +10.6      n/a       not run  16,764      `sram-budget-1 <sram-budget-1.rst>`_
sram-budget-1/e3  6e86689  timing only     +27.9     0         +9.6       n/a       not run  13,282      `sram-budget-1 <sram-budget-1.rst>`_
hold-corr-1       6e86689  timing only     +10.4     0         +10.6      n/a       not run  16,764      `hold-correlation-1 <hold-correlation-1.rst>`_
hold-corr-1/e3    6e86689  timing only     +27.9     0         +9.6       n/a       not run  13,282      `hold-correlation-1 <hold-correlation-1.rst>`_
signoff-14        6e86689  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `signoff-14 <signoff-14.rst>`_
signoff-14/e3     6e86689  sign-off, PASS  +27.9     0         +9.6       n/a       0        13,282      `signoff-14 <signoff-14.rst>`_
release-1.4.2     1f75d48  sign-off, PASS  +10.4     0         +10.6      n/a       0        16,764      `release-1.4.2 <release-1.4.2.rst>`_
release-1.4.2/e3  1f75d48  sign-off, PASS  +27.9     0         +9.6       n/a       0        13,282      `release-1.4.2 <release-1.4.2.rst>`_
first-frame-1     3005bdf  timing only     +14.5     0         +10.4      none      not run  16,865      `first-frame-1 <first-frame-1.rst>`_
first-frame-1/e3  3005bdf  timing only     +33.4     0         +10.7      none      not run  13,244      `first-frame-1 <first-frame-1.rst>`_
signoff-15        cf09996  sign-off, PASS  +14.5     0         +10.4      n/a       0        16,865      `signoff-15 <signoff-15.rst>`_
signoff-15/e3     cf09996  sign-off, PASS  +33.4     0         +10.7      n/a       0        13,244      `signoff-15 <signoff-15.rst>`_
release-1.5       8be1cff  sign-off, PASS  +14.5     0         +10.4      n/a       0        16,865      `release-1.5 <release-1.5.rst>`_
release-1.5/e3    8be1cff  sign-off, PASS  +33.4     0         +10.7      n/a       0        13,244      `release-1.5 <release-1.5.rst>`_
ci-1              ec6c07a  CI, placement   n/a       n/a       n/a        n/a       n/a      n/a         `ci-1 <ci-1.rst>`_
================  =======  ==============  ========  ========  =========  ========  =======  ==========  ================================

Synthesis slacks use ideal clocks and fan-out wire estimates before any
repair, and the placed slack uses ideal clocks. Rows cts-1 and route-1 are the
layout tool's own timer; the sign-off rows are the sign-off command's, from its
own extraction. Commit ``ac090f9`` covers runs that changed the layout scripts
on the way to it; each record says what was changed. ``runs/signoff.csv`` holds
the figures recorded by ``signoff-8`` for release 1.1 (``vence_gmc-eco``)
and by ``signoff-11`` for release 1.3 at both grades (``vence_gmc`` and
``vence_gmc_fast``); the rows of release 1.0 (``signoff-6``) and release
1.2 (``signoff-10``) were replaced under the same names.
Runs ``signoff-7`` to ``release-1.1`` are release 1.1: the ECO on the
release 1.0 layout, whose area and placement are those of 1.0. The rows from
``worklist-1`` on are the 1.25 GHz grade: their slacks are at 0.8 ns, and the
``grade-1`` rows are the flow's own timer. ``worklist-1`` timed the release
1.1 layout with the grade's constraints. The ``signoff-10`` row is the
1.25 GHz grade; at 1.125 GHz the same layout has +102.2 ps of setup.
``recovery-1`` measured power and hold on release 1.2, rebuilt at its
commit, with sign-off's slack and power checks alone. Its slacks are
sign-off's at 0.8 ns, and its area is the release's, whose final DEF it
rebuilt byte for byte. The ``area-1`` and ``area-2`` rows are release 1.3's
RTL taken to the ECO stage at 1.25 GHz with four threads, not signed off.
The ``power-1`` row adds the clock gates to ``area-1``'s RTL and is taken to
the final layout the same way, with the route stage's setup guard off for
that run alone. Its power is sign-off's at both grades, and it is not signed
off either. The ``recovery-2`` rows are the layout runs toward release 1.3,
the flow's own timer at 0.8 ns except for the sign-off rows, which failed
only the comparison with release 1.2's recorded figures. The ``signoff-11``
row is the 1.25 GHz grade; at 1.125 GHz the same layout has +99.4 ps.
The ``levels-1`` row is the part rebuilt from the per-level flow, release
1.3's layout byte for byte, with the sign-off command's figures at 1.125 GHz;
that run failed only the frozen comparison, whose release 1.1 database was not
built beside it. The record also gives the derivative's placement on its
placeholder outline.

The ``hold-e3-1`` row times the derivative's release 1.4 layout, as
``signoff-12`` built it, with sign-off's slack check alone, to compare the
flow's hold per endpoint with sign-off's.

The ``sram-budget-1`` and ``hold-corr-1`` rows (run record
``hold-correlation-1``) time both levels' release 1.4 layouts, as
``signoff-13`` built them, with sign-off's extraction and per-endpoint facts
of that run; their slacks are sign-off's, at 0.8 ns for the part.

The ``first-frame-1`` rows time both levels' new layouts with sign-off's
slack and electrical checks alone, before the full run ``signoff-15``.

The ``reset-frames-1`` row runs the configuration reset testbench on both
levels' RTL. Run records ``unit-1``, which brought the unit benches back, and
``engine-count-1``, which stops elaboration at other engine counts, have no
row, since they ran no layout.
