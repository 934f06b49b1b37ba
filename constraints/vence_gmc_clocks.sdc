# vence_gmc clocks, 1.125 GHz grade (times in ps)

create_clock -name clk -period 889 [get_ports clk]

# cfg_clk is the chip's divide-by-two of the same source, with rising edges
# aligned to clk at the ports, so paths between the two are timed as
# ordinary synchronous paths.
create_clock -name cfg_clk -period 1778 -waveform {0 889} [get_ports cfg_clk]
