# vence_gmc, functional mode, after the clocks of the grade (times in ps, loads in fF)

# Uncertainty, the same at both grades
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test clock mux selects cfg_clk for the configuration domain in functional
# mode. scan_en stays free so that shift paths are timed and repaired too.
set_case_analysis 0 [get_ports test_mode]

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
set cfg_reference [at_mean_arrival cfg_clk]

# Video in, west
set video_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$clk_reference -max 355 $video_in
set_input_delay {*}$clk_reference -min 0 $video_in
set_output_delay {*}$clk_reference -max 355 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports s_axis_tready]

# Main reset, north
set_input_delay {*}$clk_reference -max 355 [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0 [get_ports rst_n]

# Video out, east
set video_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$clk_reference -max 355 $video_out
set_output_delay {*}$clk_reference -min 0 $video_out
set_input_delay {*}$clk_reference -max 400 [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports m_axis_tready]

# Configuration port, north, on cfg_clk
set config_in [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set config_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$cfg_reference -max 890 $config_in
set_input_delay {*}$cfg_reference -min 0 $config_in
set_output_delay {*}$cfg_reference -max 890 $config_out
set_output_delay {*}$cfg_reference -min 0 $config_out

# Test ports, timed like video in
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_reference -max 355 $test_in
set_input_delay {*}$clk_reference -min 0 $test_in
set_output_delay {*}$clk_reference -max 355 [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0 [get_ports scan_out*]
