====
Runs
====

One row per run of the flow that decided something. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty; hold is at
the fast corner. A record of each run is beside this file.

==========  =======  ==============  =========  =========  ==========  ==========  =========  ============  ===============================
run         commit   stage reached   WNS (ps)   TNS (ps)   hold (ps)   overflow    DRC        area (um2)    record
==========  =======  ==============  =========  =========  ==========  ==========  =========  ============  ===============================
synth-1     f9afe20  synthesis       -667       -184,735   n/a         n/a         n/a        14,919        `synth-1 <synth-1.rst>`_
place-1     f9afe20  placement       +0.8       0          not timed   n/a         n/a        16,459        `place-1 <place-1.rst>`_
==========  =======  ==============  =========  =========  ==========  ==========  =========  ============  ===============================

Synthesis slacks use ideal clocks and fan-out wire estimates before any
repair, and the placed slack uses ideal clocks; neither is a sign-off figure.
