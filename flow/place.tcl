# Placement: scan replacement, global placement, scan stitching, repair and
# detailed placement
source flow/views.tcl
read_db $build_dir/floorplan.odb
read_func_constraints
source flow/rc.tcl
set block [ord::get_db_block]

# From here on the flops are scan flops, and repair may size them.
set_dont_use [concat $layout_dont_use $slvt_cells]

source flow/scan_swap.tcl

# Fence members, by unit
set fence_units [[odb::dbStringProperty_find $block fence_units] getValue]
foreach inst [$block getInsts] {
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  dict for {name units} $fence_units {
    if {$unit in $units} {
      [$block findGroup $name] addInst $inst
    }
  }
}

# Routing layers: signals M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global placement
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

# Port buffers, then repair of slew, capacitance and fanout. scan_en gets its
# buffer tree here.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design

detailed_placement

# Setup as placed, then repaired, at the slow corner with ideal clocks
source flow/path_levels.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_path_levels slow 40 $build_dir/place_unrepaired.rpt
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
write_path_levels slow 40 $build_dir/place_levels.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} > $build_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt

# Stops: an endpoint without constraints, a register without a clock, an
# illegal placement or a supply net in pieces ends the stage.
check_setup -unconstrained_endpoints -no_clock -loops > $build_dir/place_setup.rpt
set setup_report [open $build_dir/place_setup.rpt]
set setup_text [read $setup_report]
close $setup_report
if {[regexp -line {^.*(unconstrained|no clock|loop).*$} $setup_text line]} {
  error "check_setup: $line"
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
