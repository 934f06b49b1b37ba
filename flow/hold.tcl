# Hold repair of one test mode against its own constraints (HOLD_MODE =
# shift or capture), on the routed layout of the stage before (HOLD_FROM)
source flow/views.tcl
source flow/hold_plan.tcl
set mode $::env(HOLD_MODE)
read_db $build_dir/$::env(HOLD_FROM).odb
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/path_levels.tcl

# In shift and capture the configuration registers take clk through the
# test clock mux, so their inputs from the AXI4-Lite pins see another clock
# than in functional mode. Repairing them here, and not by a higher hold
# target in functional mode, keeps the buffers to the paths that need them.
define_process_corner -ext_model_index 0 X
proc extract_for_timing {} {
  global build_dir platform_dir mode
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/hold_$mode.spef
  read_spef -corner slow $build_dir/hold_$mode.spef
  read_spef -corner fast $build_dir/hold_$mode.spef
}
extract_for_timing

# Constraints after the parasitics, so that the port delays take their
# reference pin with the wires in, as sign-off does
set ::clock_tree_built 1
read_constraints [dict get $mode_sdc $mode]
set before [sta::worst_slack -min]
puts [format "%s hold before repair: %.1f ps" $mode $before]

if {$before < $hold_target} {
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/hold_${mode}_drc.rpt -verbose 1
  extract_for_timing
  puts [format "%s hold repair: %d cells added" $mode [expr {[llength [$block getInsts]] - $cells_before}]]
}

report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/hold_${mode}.rpt

write_db $build_dir/hold_$mode.odb
write_def $build_dir/hold_$mode.def
