=====================================================
signoff-2: second full sign-off, and the hold margin
=====================================================

After the fixes of ``signoff-1`` the second whole run (12 min 15 s) passed
every check but ``record``: structure, crossings and clocks passed, with port
skew 13.9 ps against a limit of 44.45 ps, clock skew 26.5 ps and clock slew
32.7 ps.

Hold at FF was +4.1 ps in every mode, against +7.7 ps in the layout tool's own
extraction. A block that goes into a flat top loses a few picoseconds of hold
there, so the ECO stage (``flow/eco.tcl``) now repairs until its own timer
shows 10 ps of hold. Two rounds gave setup +14.9 ps and hold +12.0 ps in the
layout tool, with 1,591 more hold buffers; area went from 16,873 to
16,992 um2 (58.5% to 58.9%), and the rerouted design had no DRC marker.

==========================  ===============  ===============  ================
figure (sign-off)           signoff-1        signoff-2        after hold ECO
==========================  ===============  ===============  ================
setup, func SS (ps)         +27.0            +26.2            +26.2
hold, func FF (ps)          +3.7             +4.1             +8.7
hold, shift/capture FF      not read         +4.1             +6.5
port skew (ps)              48.0 (fail)      13.9             13.9
IR drop                     1.33%            1.33%            1.33%
checks failed               4                1 (record)       1 (record)
==========================  ===============  ===============  ================
