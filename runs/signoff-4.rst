==================================================
signoff-4: make signoff from a clean build, PASS
==================================================

``make signoff`` at commit ``a3c132d`` removed the build folder, rebuilt the
level from synthesis to GDS and the hand-off views, ran the whole sign-off and
then the project's own checks, in 21 min 32 s on an otherwise idle machine.
The final DEF and GDS were byte-identical to those of ``signoff-3``
(MD5 ``d03895c7...`` and ``fc34068d...``), so every figure of that record
stands. The run's lines::

    SIGNOFF PASS vence_gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FLOORPLAN CHECK PASSED
    STALL AND BROADCAST PASSED
    scan_shift: 16 passed, 0 failed
    SCAN SHIFT PASS: 16 chains, 12776 flops, 1689 shift cycles
    make signoff: PASSED

The ``record`` check passed this time against ``runs/signoff.csv``. The SLVT
and utilization check ran with the script of commit ``d360293``, which also
reads the SLVT cell views, and passed (0 of 69,728 cells).
