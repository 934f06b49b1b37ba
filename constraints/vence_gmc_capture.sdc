# vence_gmc, scan capture (times in ps, loads in fF)

# Clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Capture: the test clock mux puts the configuration domain on clk, so both
# domains capture on one edge of the test clock. Every scan flop takes its
# functional input, and the clock gates are held open by test_mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only and get a wider derate. Their setup and
# hold checks grow by the same 10% at both ends.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Every port against clk; cfg_clk is not selected in test.
set inputs [delete_from_list [all_inputs] [get_ports {clk cfg_clk}]]
set_input_delay {*}$clk_reference -max 1000 $inputs
set_input_delay {*}$clk_reference -min 0 $inputs
set_output_delay {*}$clk_reference -max 1000 [all_outputs]
set_output_delay {*}$clk_reference -min 0 [all_outputs]
