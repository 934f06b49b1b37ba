# ECO on the routed layout: repair on extracted wires, incremental route
source flow/views.tcl
source flow/hold_plan.tcl
read_db $build_dir/route.odb
source flow/rc.tcl
set block [ord::get_db_block]
source $::env(LAYOUT_HOOKS)
set_dont_use [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/path_levels.tcl
source flow/clock_report.tcl

# Extracted wires reach the timer through SPEF, the same file at both
# corners, since the kit has one set of rules.
define_process_corner -ext_model_index 0 X
proc extract_for_timing {} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef -corner slow $build_dir/eco.spef
  read_spef -corner fast $build_dir/eco.spef
}
extract_for_timing

# Constraints after the parasitics, so that the port delays take their
# reference pin with the wires in, as sign-off does. Read before them, the
# pin came from arrivals without wire delay, and the AXI4-Lite inputs read
# hold about 5 ps better than in sign-off.
set ::clock_tree_built 1
read_func_constraints
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_path_levels slow 40 $build_dir/route_levels.rpt

# Each round repairs what extraction shows, then routes the nets whose
# pins changed: sizing in LVT and RVT, then the threshold step on paths that
# still fail, then hold with delay cells. Rounds end when setup is met and
# hold has the flow's target in hand. Shift and capture get their own hold
# repair in the next stages.
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= $hold_target} break

  global_route -start_incremental
  repair_setup_of_failing_paths
  unset_dont_use $slvt_cells
  repair_setup_of_failing_paths -sequence vt_swap
  set_dont_use $slvt_cells
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  extract_for_timing
}

# SLVT back to LVT wherever the path keeps 5 ps at 0.8 ns without it. The
# flavours share their footprint, so no wire changes, and the slower cell
# only adds hold.
set slvt_count 0
set returned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master]} continue
  incr slvt_count
  set name [$inst getName]
  replace_cell $name [string range $master 0 end-3]_L
  set worst inf
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < 5.0} {
    replace_cell $name $master
  } else {
    incr returned
  }
}
puts "SLVT back to LVT: $returned of $slvt_count cells"

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_path_levels slow 40 $build_dir/eco_levels.rpt
write_clock_report $build_dir/eco_clocks.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} > $build_dir/eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/eco_hold.rpt

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
