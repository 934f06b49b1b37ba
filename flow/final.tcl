# Final layout: filler cells, supply connections, checks, DEF, database and
# netlist
source flow/views.tcl
read_db $build_dir/hold_capture.odb

# Fillers of both flavours, so every gap matches its neighbours. Decap
# cells are left out, since cells placed after routing can break spacing to
# the wires around them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $build_dir/final_drc.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
