# Floorplan: outline, macros, pins, taps and supply grid
source flow/views.tcl
read_verilog $build_dir/synth.v
link_design $top
read_func_constraints
source flow/rc.tcl

set block [ord::get_db_block]

# Cell and macro area by unit, from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  dict incr unit_cells $unit
}
foreach unit [lsort [dict keys $unit_cells]] {
  puts [format "Unit %-12s %6d cells %8.1f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}

# Outline of the level, with the core a margin in from the die edge
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The outline that this netlist would give at the starting utilization and
# aspect of the level's settings, before the core is rounded to rows and the
# 0.432 um grid. A new level's outline is fixed from it.
set sized_core [expr {($cell_area + $macro_area) / ($starting_utilization / 100.0)}]
set sized_height [expr {sqrt($sized_core / $outline_aspect)}]
set sized_width [expr {$sized_core / $sized_height}]
puts [format "Outline at %.1f%%: core %.1f um2, about %.3f x %.3f um, die about %.3f x %.3f um" \
  $starting_utilization $sized_core $sized_width $sized_height \
  [expr {$sized_width + 2 * $core_margin}] [expr {$sized_height + 2 * $core_margin}]]

source flow/macros.tcl
source flow/pins.tcl

# Taps, and rows cut around the macros
set macro_halo 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/spares.tcl
source flow/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
