=====================================================
release-1.0: release runs on commit bf38dd6, PASS
=====================================================

Release 1.0 is commit ``bf38dd6``, whose design is that of ``5e0c22b``
(run ``signoff-6``); the release commit changed documents and the recorded
figures only. Two runs were made on it, from a fresh clone of the repository
with an empty build folder.

``make signoff``, without ``--record``, rebuilt every stage from synthesis to
GDS and the hand-off views, ran the whole sign-off and the project's own
checks, in 14 min 59 s. The final DEF and GDS are byte-identical to those of
``signoff-6`` (MD5 ``324e0e93...`` and ``e95e2dd8...``), and the ``record``
check compared the run's figures with ``runs/signoff.csv``::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vence_gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FLOORPLAN CHECK PASSED
    STALL AND BROADCAST PASSED
    PASS  SLVT share 0.0% (0 of 73287 cells, limit 28%)
    XCHECK PASS
    SCAN SHIFT PASS: 16 chains, 12776 flops, 1689 shift cycles
    make signoff: PASSED

``signoff run signoff/vence_gmc.toml --release`` then judged the same build
with the release bars, under which nothing may be open, in 15 min 48 s::

    PASS  bench        16 of 16 items passed, 73 s
    PASS  slack        54 of 54 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 626 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  rtl          7 of 7 items passed, 935 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vence_gmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check left
out. Every figure of ``signoff-6`` therefore stands for the release. CI
(``.ci/run`` in a fresh clone with an empty ``HOME``) passed on the same
commit in 9 min 44 s while the release run was going.

The checks that were not applicable are the same as in every run: nothing is
frozen, no committed view is compared, the block holds no hardened
sub-block, the project lists no planted faults, and ASAP7 has no antenna
rules. The open points of the README stand as they are.
