# vence_gmc clocks, 1.25 GHz grade (times in ps)

create_clock -name clk -period 800 [get_ports clk]

# cfg_clk is the chip's divide-by-two of the same source, with rising edges
# aligned to clk at the ports, so paths between the two are timed as
# ordinary synchronous paths.
create_clock -name cfg_clk -period 1600 -waveform {0 800} [get_ports cfg_clk]
