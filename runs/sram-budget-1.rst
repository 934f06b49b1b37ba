===============================================
sram-budget-1: what the layouts allow the SRAMs
===============================================

The SRAM macros have one typical view (218 ps from the clock to the read
data, 50 ps of setup and hold), read at every corner with a 10% derate,
while the kit's cells slow by 1.3 to 1.5 from TT to SS (review table, row
S5). This run measures, on each configuration's released routed database,
how far the memories' own figures may move before a path at their pins
fails, and compares that with what a memory changing like the cells would
need. Nothing in the layouts changed.

The databases are release 1.4's, as ``make signoff`` built them in run
``signoff-13`` (part ``7dad0d13...``, derivative ``ba62dfc1...``), with the
SPEF that sign-off extracted in that run for each configuration. The scripts
are those of commit ``6e86689``::

    make cell-ratios
    make LEVEL=vence_gmc sram-budget
    make LEVEL=vence_gmc_e3 sram-budget

Cell ratios
===========

``scripts/cell_ratios.py`` reads the kit's NLDM tables at TT, SS and FF and
takes the point at the fourth index of both axes, which is the middle of
each 7 x 7 table: 40 ps input slew, and 11.52 fF for the inverter and
buffer or 5.76 fF (2.88 fF for the hold cell) for the others, whose tables
are scaled to their drive. The files are the kit's
``asap7sc7p5t_SEQ_{RVT,LVT}_{TT,SS,FF}_nldm_220123.lib``,
``asap7sc7p5t_INVBUF_..._nldm_220122.lib.gz``,
``asap7sc7p5t_SIMPLE_..._nldm_211120.lib.gz`` and
``asap7sc7p5t_AO_..._nldm_211120.lib.gz``. The cells are those that stand
at the SRAM pins in the layouts: the scan flop that launches and captures
every SRAM path, the AND-OR gate that selects the read data, the hold cell
on the data pins, and an inverter, a buffer and a two-input NAND.

==========================  ========  ==============  ================  ================
cell (RVT, then LVT)        arc       TT, rise/fall   SS/TT rise/fall   FF/TT rise/fall
==========================  ========  ==============  ================  ================
``SDFHx1_ASAP7_75t_R``      CLK->QN   84.9 / 84.0     1.467 / 1.485     0.713 / 0.713
``INVx2_ASAP7_75t_R``       A->Y      39.6 / 34.8     1.376 / 1.310     0.766 / 0.776
``BUFx2_ASAP7_75t_R``       A->Y      48.7 / 48.4     1.444 / 1.381     0.722 / 0.747
``NAND2x1_ASAP7_75t_R``     A->Y      43.7 / 30.7     1.380 / 1.389     0.766 / 0.730
``AO32x1_ASAP7_75t_R``      A1->Y     54.1 / 54.3     1.444 / 1.427     0.731 / 0.733
``HB1xp67_ASAP7_75t_R``     A->Y      41.3 / 41.7     1.446 / 1.381     0.716 / 0.740
``SDFHx1_ASAP7_75t_L``      CLK->QN   66.3 / 64.4     1.422 / 1.433     0.738 / 0.739
``INVx2_ASAP7_75t_L``       A->Y      33.2 / 28.4     1.325 / 1.289     0.769 / 0.771
``BUFx2_ASAP7_75t_L``       A->Y      38.5 / 39.2     1.419 / 1.344     0.740 / 0.770
``NAND2x1_ASAP7_75t_L``     A->Y      36.7 / 23.0     1.336 / 1.372     0.779 / 0.731
``AO32x1_ASAP7_75t_L``      A1->Y     42.9 / 43.0     1.407 / 1.379     0.755 / 0.761
``HB1xp67_ASAP7_75t_L``     A->Y      32.2 / 33.3     1.422 / 1.354     0.733 / 0.767
==========================  ========  ==============  ================  ================

Over the 24 arcs, SS/TT runs from 1.289 to 1.485 and FF/TT from 0.713 to
0.779. A memory slowing like the cells would then have 281 to 324 ps from
the clock and 64 to 74 ps of setup at SS, and one speeding up like them 155
to 170 ps from the clock at FF. The flop's hold check gives no ratio, since
it lies between -10 and +40 ps across its table and changes sign.

Method
======

``scripts/report_sram_budget.tcl`` times one configuration in one mode at
one corner (SS for setup, FF for hold) on the final DEF, with sign-off's
SPEF of that configuration and the configuration's constraints. For each
macro type it finds the worst path of each pin group: launched at
``rd_out``, or captured at ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``.
The macros have no write mask pin. It reads the macro's figure on that path
as the constraints derate it (239.8 ps and 55 ps at SS, 196.2 ps and 55 ps
at FF) and at a derate of 1 (218 ps and 50 ps), and sets the budget of the
mode to the figure plus the worst slack, or for the clock to output at FF,
the figure less it. It then derates the macro so that its view equals that
budget and times again. ``scripts/sram_budget.py`` takes the worst mode of
each configuration and holds the result to the integration notes' table.

The first runs found no path at ``rd_out`` and ``wd_in`` of the table banks,
and at three of the five groups of the statistics banks, in ``shift`` and
``capture``, although sign-off times them there (1,296 ``wd_in`` endpoints in
the derivative's capture mode). The kit's clock gate conditions its arc from
CLK to GCLK on ``(ENA) + (!ENA * SE)``, and with ``test_mode`` held constant
the timer dropped that arc, so every register behind a gate had no clock.
Sign-off times a copy of the SEQ libraries with that one condition blanked;
the script now makes the same copy, and the copies came out byte for byte
equal to sign-off's for RVT and LVT at SS and FF. With it, every group has
paths in every mode. That first result is also the check seen failing on a
missing pin group (20 ``no path of pin group`` lines on the derivative).

The script's slacks were compared with sign-off's per-endpoint slacks of
run ``signoff-13`` at the worst endpoint of every input group of the
derivative's table banks, in all three modes at both corners: all 24 agree
to the third decimal in ps (for example ``ce_in`` of ``u_lane[0].u_bank_odd``
at 219.429 ps in ``func`` at SS, and ``wd_in[58]`` of
``u_lane[2].u_bank_even`` at 20.015 ps at FF). The paths launched at
``rd_out`` have no such row in sign-off's facts, which list an endpoint's
worst path only.

Budgets
=======

In ps. Every budget is set in ``func``; ``shift`` and ``capture`` run at
4 ns and leave more. Timed again at each budget, the group that sets it
came out at 0.000 ps in every case (at most 0.0005 ps from zero).

==================  ===================  =============  ========  =======  =============
configuration       macro                clock to       setup SS  hold FF  clock to
                                         output SS                         output FF
==================  ===================  =============  ========  =======  =============
``vence_gmc``       ``fakeram_256x64``   804.39         348.41    73.49    72.67
``vence_gmc``       ``fakeram7_256x32``  853.78         542.52    77.48    43.00
``vence_gmc_fast``  ``fakeram_256x64``   715.39         259.41    73.49    72.67
``vence_gmc_fast``  ``fakeram7_256x32``  764.78         453.52    77.48    43.00
``vence_gmc_e3``    ``fakeram_256x64``   779.27         274.43    75.02    67.37
``vence_gmc_e3``    ``fakeram7_256x32``  873.83         534.02    72.58    60.81
==================  ===================  =============  ========  =======  =============

The paths that set them (each from the startpoint to the endpoint):

* Table banks, clock to output at SS: the read data into a lane's
  read-data register, through the AND-OR select and a hold cell,
  ``u_lane[3].u_bank_even.u_macro/rd_out[13]`` to
  ``u_lane[3].u_bank_even.rdata[13]`` on the part, and ``u_lane[0]``'s even
  bank, bit 24, on the derivative.
* Table banks, setup at SS: the stall, ``u_egress.stall_q`` at the east
  edge, to the chip enable of lane 0's even bank (part) or odd bank
  (derivative) at the far west end. This is the one cycle stall path of the
  requirements' main risk, and its slack equals sign-off's for that pin.
* Table banks, hold at FF: the table write data from the broadcast,
  ``u_lane[3].u_engine.bcast_data[36]`` to ``u_lane[3].u_bank_even``'s
  ``wd_in[36]`` (part) and ``u_lane[2]``'s bit 58 (derivative).
* Table banks, clock to output at FF: the read data into the side
  register, ``u_lane[0].u_bank_even.side_data[30]`` (part) and
  ``u_lane[1].u_bank_even.side_data[5]`` (derivative).
* Statistics banks: the read data into ``u_stats.u_bank[k].rdata`` for both
  clock-to-output figures, and the write data ``u_stats.bank_wdata`` into
  ``wd_in`` for setup and hold.

Worst slack with the macro derated by the cells' ratios, every mode, in ps.
At SS the derate scales the clock to output and the setup check; at FF it
scales the clock to output only, so the input groups keep their slack.

==================  ===================  ======================  ======================
configuration       macro                SS 1.3 / 1.4 / 1.5:     FF 0.7 / 0.75 / 0.8:
                                         inputs, rd_out          inputs, rd_out
==================  ===================  ======================  ======================
``vence_gmc``       ``fakeram_256x64``   283.4 / 278.4 / 273.4,  18.5 (all three),
                                         521.0 / 499.2 / 477.4   79.9 / 90.8 / 101.7
``vence_gmc``       ``fakeram7_256x32``  477.5 / 472.5 / 467.5,  22.5,
                                         570.4 / 548.6 / 526.8   109.6 / 120.5 / 131.4
``vence_gmc_fast``  ``fakeram_256x64``   194.4 / 189.4 / 184.4,  18.5,
                                         432.0 / 410.2 / 388.4   79.9 / 90.8 / 101.7
``vence_gmc_fast``  ``fakeram7_256x32``  388.5 / 383.5 / 378.5,  22.5,
                                         481.4 / 459.6 / 437.8   109.6 / 120.5 / 131.4
``vence_gmc_e3``    ``fakeram_256x64``   209.4 / 204.4 / 199.4,  20.0,
                                         495.9 / 474.1 / 452.3   85.2 / 96.1 / 107.0
``vence_gmc_e3``    ``fakeram7_256x32``  469.0 / 464.0 / 459.0,  17.6,
                                         590.4 / 568.6 / 546.8   91.8 / 102.7 / 113.6
==================  ===================  ======================  ======================

Reading
=======

No configuration falls short of what a memory changing like the cells would
need. At SS the least room is on the part at 1.25 GHz, where the stall into
lane 0's chip enables keeps 184.4 ps with the macro derated by 1.5, and the
setup budget of 259 ps is 3.5 times what such a memory would need. At FF the
least clock to output that the layout takes (73 ps) lies far below 155 ps.
The tightest figure is the hold at FF: a memory may need at most 72.6 to
77.5 ps, 1.45 to 1.55 times the view's 50 ps, and the cells cannot say how a
memory's hold requirement moves. A memory above that figure needs more delay
on its data pins, which the hold repair would add, at about 30 ps a hold cell
at FF, where the setup budget above leaves room for it.

The budgets, rounded to the safe side to whole ps, stand in the integration
notes, section Memories. ``make sram-budget`` fails where a layout gives less.
It was seen failing with a copy of the notes that states 260 ps of setup and
72 ps of clock to output at FF for the 256x64 banks at 1.25 GHz::

    FAIL  vence_gmc_fast fakeram_256x64 setup at SS, at most: 259.4 ps, the notes state 260 ps
    FAIL  vence_gmc_fast fakeram_256x64 clock to output at FF, at least: 72.7 ps, the notes state 72 ps
    SRAM BUDGET FAILED (2)

and on a table cut after 20 rows, and on a confirmation row set 2.5 ps from
zero::

    FAIL  .../vence_gmc_e3/func_SS.tsv: no closing row count, or the wrong one, so the table may be cut short
    FAIL  vence_gmc_e3 fakeram_256x64 setup at SS, at most: slack +2.500 ps at the budget (func SS ce_in), not within 1.0 ps of zero

Not checked here: the figures of a real memory, which no view gives yet;
hold at SS and setup at FF at the SRAM pins, which a memory that is slower at
SS and faster at FF only makes easier; and the SRAMs' power
and IR drop, which stay estimates. The comparison with sign-off's
per-endpoint slacks covered the derivative's table banks and was made once,
by hand; it is not part of the check.
