=====================================================================
signoff-7: first whole run of release 1.1, slew over on the admit net
=====================================================================

The first ``make signoff`` of release 1.1, at commit ``80d1d24``, rebuilt
release 1.0 (final DEF MD5 ``324e0e93...``, equal to the released one),
applied the FRAME_LINES ECO and ran the sign-off on the configuration
``vence_gmc-eco``. It failed two checks::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 4 pins over; worst spare_lane1_3_nor2x2_1/A 0.3357 ns (at most 0.32), rebuffer134/A 0.3309 ns (at most 0.32)
    ERROR record       run: runs/signoff.csv has no row for vence_gmc-eco
    SIGNOFF FAIL vence_gmc-eco (not signed off): 28 passed; failed: electrical, record

The four pins are the loads of the admit flop's output (``u_ingress._101_``).
The admit flop sits at the west end of the strip, and the ECO hung a spare
NOR2 120 um away in lane 1 on that net, so the flop's small output drove the
whole wire and the slew at SS went over at every pin of the net. TT and FF
read 0.218 and 0.159 ns. The record row is missing because the
configuration is new, and ``--record`` writes it.

The fix puts a spare BUFx4 from the nearest west cluster beside the admit
flop, and the buffer drives the long wire (``flow/frame_lines_eco.tcl``,
commit ``c10254b``), so the flop's net ends close to it. The ECO
stage also writes the slew and capacitance violators of its own extraction,
which listed none after the change. Every other check of this run passed,
with the same figures as ``signoff-8`` to within a picosecond, and the
project's own checks passed.
