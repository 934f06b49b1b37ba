# Routing: stall spine, global route and its repair, detailed route
source flow/views.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_func_constraints
source flow/rc.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set_dont_use [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Stall spine: the buffers and inverters that carry u_egress stall_q west,
# as far as the first gate that combines it. Nets over 40 um of it get a
# double-width rule and the two top signal layers.
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend nets {*}[buffer_tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
set stall_net [[[$block findInst {u_egress.stall_q$_SDFF_PP0_}] findITerm QN] getNet]
create_ndr -name stall_spine -width *2 -spacing *2
set spine {}
foreach net [buffer_tree_nets $stall_net] {
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 40.0} {
    assign_ndr -ndr stall_spine -net [$net getName]
    lappend spine [$net getName]
  }
}
puts "Stall spine: [llength $spine] nets"
route_nets_on_layers $spine M6-M7

# Global route, judged before any repair
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/path_levels.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
write_path_levels slow 40 $build_dir/groute_unrepaired.rpt

# Repair on the global routes: sizes and buffers in LVT and RVT first, then
# the threshold step, which may swap a cell of a path that still fails to
# SLVT and touches no other. Hold waits for extracted wires.
global_route -start_incremental
repair_timing -setup
unset_dont_use $slvt_cells
repair_setup_of_failing_paths -sequence vt_swap
set_dont_use $slvt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_path_levels slow 40 $build_dir/groute_levels.rpt
source flow/clock_report.tcl
write_clock_report $build_dir/groute_clocks.rpt
write_db $build_dir/groute.odb

# Detailed routing goes ahead only with setup within 2% of the period. It
# gained no more than a few picoseconds over the global routes in our runs.
set setup [sta::worst_slack -max]
if {$setup < -0.02 * [get_property [get_clocks clk] period]} {
  error [format "setup %.1f ps after repair on the global routes" $setup]
}

# The kit has no antenna rules, so the check finds nothing to repair.
check_antennas

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

write_db $build_dir/route.odb
write_def $build_dir/route.def
