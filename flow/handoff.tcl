# Hand-off views of the final layout: LEF abstract and SPEF
source flow/views.tcl
read_db $build_dir/final.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

write_abstract_lef -bloat_occupied_layers $handoff_dir/$level_name.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$level_name.spef
