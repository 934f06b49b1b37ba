=======================================================
signoff-1: first full sign-off on the routed design
=======================================================

The first whole ``signoff run`` on the routed layout, in modes ``func``,
``shift`` and ``capture`` at SS, TT and FF, took 14 min 10 s. Verdict SIGNOFF
FAIL, 25 checks passed. Slack passed in every mode and corner (setup +27.0 ps,
hold +3.7 ps), as did electrical, routing, DRC, LVS, IR, power, gate-level
simulation and equivalence. Four checks failed::

    FAIL  structure   2 constant outputs ... s_axil_rresp[0], s_axil_rresp[1];
                      4 unread inputs ... s_axil_araddr[0..1], s_axil_awaddr[0..1]
    FAIL  crossings   1519 crossings with no [[crossing]] entry ...
                      u_clocks.cfg_reset_q[1] (cfg_clk) to u_control.window_open (clk)
    FAIL  clocks      port_skew/func/SS/clk: 0.048042 ns (at most 0.04445),
                      u_lane[2].u_bank_even.rdata[63]/CLK at 0.3201, mean 0.272;
                      64 of 12469 port registers over
    FAIL  record      runs/signoff.csv has no row for vence_gmc

Diagnosis and fixes:

* ``structure``: the interface specification decodes registers by word
  address and answers every read OKAY, so these ports are constant or unread by
  design. They are listed under ``[[allow]]`` with that reason.
* ``crossings``: ``cfg_clk`` is the chip's divide-by-two of ``clk`` with
  aligned edges and the trees are balanced, so the two are declared
  ``related_clocks``.
* ``clocks``: after the tree, each SRAM's clock pin had been wired straight
  onto the leaf net of its bank's read-data clock gate. The macro pin and its
  wire slowed that net, so the 64 read-data flops of each bank were clocked
  48 ps late, and flop skew was 120 ps (201.8 to 321.8 ps at SS). Each SRAM
  clock now hangs on that net through its own BUFx4 placed 2 um outside the
  pin. Flop skew after routing fell to 32.6 ps at SS (247.0 to 279.6 ps) and
  24.5 ps at FF, and hold buffers at the clock tree stage fell from 2,870 to
  2,352.
* ``record``: needs a recorded run (``signoff-3``).
