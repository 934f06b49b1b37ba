====
Runs
====

One row per run of the flow that decided something. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty; hold is at
the fast corner. A record of each run is beside this file.

===========  =======  ==============  =========  =========  ==========  ==========  =========  ============  ===============================
run          commit   stage reached   WNS (ps)   TNS (ps)   hold (ps)   overflow    DRC        area (um2)    record
===========  =======  ==============  =========  =========  ==========  ==========  =========  ============  ===============================
synth-1      f9afe20  synthesis       -667       -184,735   n/a         n/a         n/a        14,919        `synth-1 <synth-1.rst>`_
place-1      f9afe20  placement       +0.8       0          not timed   n/a         n/a        16,459        `place-1 <place-1.rst>`_
cts-1        ac090f9  clock tree      +8.5       0          +10         n/a         n/a        16,780        `cts-1 <cts-1.rst>`_
route-1      ac090f9  detailed route  +9.7       0          +8.1        4 edges     0          16,862        `route-1 <route-1.rst>`_
signoff-1    ac090f9  sign-off        +27.0      0          +3.7        n/a         0          16,862        `signoff-1 <signoff-1.rst>`_
signoff-2    ac090f9  sign-off        +26.2      0          +4.1        n/a         0          16,873        `signoff-2 <signoff-2.rst>`_
signoff-3    ac090f9  sign-off, PASS  +26.2      0          +6.5        n/a         0          16,992        `signoff-3 <signoff-3.rst>`_
signoff-4    a3c132d  sign-off, PASS  +26.2      0          +6.5        n/a         0          16,992        `signoff-4 <signoff-4.rst>`_
signoff-5    34c602b  sign-off, PASS  +28.7      0          +6.9        n/a         0          17,119        `signoff-5 <signoff-5.rst>`_
signoff-6    5e0c22b  sign-off, PASS  +27.3      0          +10.6       n/a         0          17,328        `signoff-6 <signoff-6.rst>`_
release-1.0  bf38dd6  sign-off, PASS  +27.3      0          +10.6       n/a         0          17,328        `release-1.0 <release-1.0.rst>`_
signoff-7    80d1d24  sign-off, FAIL  +28.0      0          +10.7       n/a         0          17,328        `signoff-7 <signoff-7.rst>`_
signoff-8    c10254b  sign-off, PASS  +27.5      0          +11.0       n/a         0          17,328        `signoff-8 <signoff-8.rst>`_
release-1.1  7dbf1a1  sign-off, PASS  +27.5      0          +11.0       n/a         0          17,328        `release-1.1 <release-1.1.rst>`_
===========  =======  ==============  =========  =========  ==========  ==========  =========  ============  ===============================

Synthesis slacks use ideal clocks and fan-out wire estimates before any
repair, and the placed slack uses ideal clocks. Rows cts-1 and route-1 are the
layout tool's own timer; the sign-off rows are the sign-off command's, from its
own extraction. Commit ``ac090f9`` covers runs that changed the layout scripts
on the way to it; each record says what was changed. ``runs/signoff.csv`` holds
the figures recorded by ``signoff-6`` for the release 1.0 layout
(``vence_gmc``) and by ``signoff-8`` for release 1.1 (``vence_gmc-eco``).
Runs ``signoff-7`` and later are release 1.1: the ECO on the release 1.0
layout, whose area and placement are those of 1.0.

