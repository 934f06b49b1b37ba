=====================================================
release-1.1: release runs on commit 7dbf1a1, PASS
=====================================================

Release 1.1 is commit ``7dbf1a1``, whose design is that of ``c10254b``
(run ``signoff-8``); the release commit changed documents and the recorded
figures only. Two runs were made on it, from a fresh clone of the repository
with an empty build folder.

``make signoff``, without ``--record``, rebuilt release 1.0 from synthesis to
GDS and checked its final DEF against the released one, applied the release
1.1 patch and ECO, wrote the hand-off views, and ran the whole sign-off and
the project's own checks, in 24 min 55 s. The release 1.0 final DEF has MD5
``324e0e93...``, and the release 1.1 final DEF and GDS are byte-identical to
those of ``signoff-8`` (MD5 ``1c0bdd1f...`` and ``66dabb50...``)::

    release 1.0 final DEF rebuilt: md5 324e0e9398d9412f2548a988ba8a4fa0
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vence_gmc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FLOORPLAN CHECK PASSED
    STALL AND BROADCAST PASSED
    PASS  SLVT share 0.0% (0 of 73287 cells, limit 28%)
    XCHECK PASS
    SCAN SHIFT PASS: 16 chains, 12776 flops, 1689 shift cycles
    make signoff: PASSED

``signoff run signoff/vence_gmc_eco.toml --release`` then judged the same
build with the release bars, under which nothing may be open, in
17 min 50 s::

    PASS  bench        16 of 16 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  frozen       7 of 7 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 551 s
    PASS  gatesim      24 of 24 items passed, 672 s
    PASS  drc          3 of 3 items passed, 931 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vence_gmc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check left
out. Every figure of ``signoff-8`` therefore stands for the release. CI
(``.ci/run`` in a fresh clone with an empty ``HOME``) passed on the same
commit in 13 min 48 s while the release run was going.

The checks that were not applicable are the same as in release 1.0: no
committed view is compared, the block holds no hardened sub-block, the
project lists no planted faults, and ASAP7 has no antenna rules. The open
points of the README stand as they are.
