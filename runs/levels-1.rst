=====================================================
levels-1: the flow by level, and the derivative placed
=====================================================

The flow now takes every figure of a layout from the settings of one level
(``flow/levels/vence_gmc.tcl`` for the four-engine part,
``flow/levels/vence_gmc_e3.tcl`` for the three-engine derivative), chosen by
``make LEVEL=NAME``. The part must not move, so its build from the new tree
was compared with release 1.3's database stage by stage. The derivative was
then synthesized and placed on the placeholder outline to prove the
mechanism, and taken on to the final layout without any tuning, to run its
own checks and see its hand-off views named by the level.

The part
========

The part was built from an empty ``build/vence_gmc/`` at 8 layout threads
with ``make LEVEL=vence_gmc final`` on commit ``1ce857d``. Every stage gives
release 1.3's file byte for byte:

=================  ====================================  =========
file               MD5                                   release 1.3
=================  ====================================  =========
``synth.v``        ``f05c03560ee6325786b45c4c85a7578b``  same
``floorplan.def``  ``664f48e567ed0fd6113d12d983c212fa``  same
``place.def``      ``37451763c69cbc1c8ccc6a19e139366c``  same
``cts.def``        ``77ec379610200d17586d7b77513733bc``  same
``route.def``      ``9bbcd822432a9f6bd4b0fab6f0308de1``  same
``eco.def``        ``9dbde6a339db90facd59a60edb33a15e``  same
``final.def``      ``7dad0d13178c96cfe00e901ef5bb7dcb``  same
``final.v``        ``08aa195ac2d2250d74dea7c972c6fc89``  same
``final.gds``      ``b4580835056a78ca6e35bb46c986f184``  same
=================  ====================================  =========

The 22 hand-off files that ``make handoff`` wrote from this tree are the
same, byte for byte, as those that the scripts of the release tree write from
the same final database. The part's own checks give release 1.3's figures:
stall slack 219.4, 235.8, 326.6 and 304.0 ps and broadcast slack 378.0,
414.7, 408.1 and 394.8 ps at the four lanes (1.125 GHz), clock insertion
282.5 ps (``clk``) and 288.4 ps (``cfg_clk``) at SS, no SLVT cell, 1,845 hold
cells of 112.5 um2 against limits of 3,600 and 277 um2 for its 13,048 flops,
the placed netlist proved equal to the RTL, and the four-state check and scan
shift passed. A sign-off run of the 1.125 GHz grade on this layout passed
every check but the frozen comparison, whose release 1.1 database was not
built in this folder::

    figures: ... power_mw=72.563 period_ns=0.889 setup_slack_ns=0.099446 hold_slack_ns=0.010631 ...
    SIGNOFF FAIL vence_gmc (not signed off): 29 passed; failed: frozen; ...

Its power by group gives 22.939 mW of logic power at the workload against
the 24.36 mW limit, as in release 1.3.

The derivative
==============

The RTL top for three engines was a local copy of ``rtl/vence_gmc.sv`` with
the module name ``vence_gmc_e3`` and ``NUM_ENGINES`` at 3, and its file list
and benches local copies too, none of them committed. Synthesis gave 47,067
cells, 10,802 of them flops, and 7,027.7 um2 of cells beside 4,915.7 um2 of
macros. The floorplan log gives the outline that this netlist sizes::

    Floorplan: core 338.688 x 67.500 um, cells 7027.7 um2, macros 4915.7 um2, utilization 52.2%
    Outline at 52.0%: core 22968.0 um2, about 338.880 x 67.776 um, die about 343.200 x 72.096 um

On the placeholder outline of 343.008 x 71.82 um the floorplan check fails on
the starting utilization alone (52.2% against the window of 51.0% to 52.0%),
which is what the placeholder is for: the outline is fixed from the line
above. Every other item passes: the die of the settings, eight banks in
order and orientation and no macro outside the settings, fences, pin sides,
pin order and spread, layers, 16 chains of 10,802 flops, the scan enable
tree, and 38 spare clusters (77.0 um2, 1.10%) in all seven regions.
Placement closed with +30.6 ps of setup at SS.

Two faults of the flow showed on the derivative and were fixed before that
result:

* Pins. With its edge left free, the pin placer put video out at the foot of
  the east edge (y 6.4 to 10.1 um), where the part has it near the top. The
  rule now centres each video group where the part's stands on its edge,
  scaled to the new height, and the floorplan check holds the west and east
  groups to the part's share of their edges within 2%: 73.4% and 92.6%
  against 72.8% and 93.3%.
* Scan. The configuration chain ended on ``u_regs.ar_word[6]``, the first
  stage behind ``s_axil_araddr[8]``, because its last two flops were both
  first stages and the stitch swapped only those two. The chain now ends on
  the last flop in its order that is not a first stage; the part's stitch is
  unchanged by it.

Taken on to the final layout at 4 threads, without any change for it, the
derivative ended the ECO with +23.4 ps of setup and +12.0 ps of hold at the
flow's own timer. Its own checks:

=======================  ======================================================  ======
check                    result                                                  status
=======================  ======================================================  ======
stall and broadcast      stall 238.1, 195.8 and 216.5 ps, broadcast 390.8,       PASS
                         426.0 and 442.3 ps at lanes 0 to 2, SS
SLVT share               0 of 51,984 cells                                       PASS
clock insertion          273.1 ps (``clk``), 275.7 ps (``cfg_clk``) at SS        PASS
hold cells               1,199 cells and 74.2 um2, limits 2,980 and 229.3 um2    PASS
                         for 10,802 flops
scan shift               16 chains, 10,802 flops                                 PASS
four-state check         watchdog at the run limit                               FAIL
=======================  ======================================================  ======

The four-state check fails as expected on RTL whose ingress still deals to
four lanes: the controller waits for the fourth lane and the run never ends.
It waits for the three-engine calendar. The hand-off views are named by the
level: the GDS top cell, the LEF macro and the Liberty cell are
``vence_gmc_e3``, and the three constraints files read cleanly on the
hand-off netlist.

CI adds the derivative's placement, floorplan check, equivalence and early
checks. From an empty build folder at 8 layout threads they took 42 s
(synthesis to placement), 37 s, 37 s and 122 s, about 4 minutes beside the
part's 14. The placed netlist was proved equal to the three-engine RTL, and
the early checks passed on a local copy of the derivative's sign-off
configuration, which lands with its bench. The floorplan check failed on the
utilization alone, as above.

After the merge with the three-engine RTL (the ingress calendar for three
engines and the derivative's generated top and benches), the part still
builds to release 1.3's netlist and final DEF. The derivative synthesizes to
7,009.0 um2 of cells, 52.2% of the placeholder core, and the floorplan log
gives a die of about 342.935 x 72.043 um at 52%. Its placed netlist is equal
to the RTL, the early checks pass, and the four-state check now passes (2,610
cycles without an unknown control output). Taken to the final layout at 8
threads, it ends the ECO at +18.4 ps of setup and +11.8 ps of hold, scan
shift passes on its 16 chains, the stall and broadcast slack is 250.5, 207.7
and 292.4 ps and 376.3, 402.4 and 490.0 ps at lanes 0 to 2, and its 1,199
hold cells (74.4 um2) stay within the scaled limits.

Not run: the sign-off command on the derivative and at the 1.25 GHz grade,
``make signoff`` as a whole, and the derivative's power by group, which
reads the power check of its sign-off run.
