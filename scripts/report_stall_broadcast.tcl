# Routed setup slack of the stall and the broadcast at the slow corner, at
# each lane of the level
# LEVEL=vence_gmc LAYOUT_DEF=build/vence_gmc/final.def GRADE_CLOCKS=constraints/vence_gmc_fast_clocks.sdc \
#   openroad -exit scripts/report_stall_broadcast.tcl

set failures 0
if {[catch {
  source flow/platform.tcl
  source flow/level.tcl
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(GRADE_CLOCKS)
  read_sdc $func_sdc
  source flow/rc.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The timer takes extracted wires only through SPEF.
  set spef_file [file rootname $::env(LAYOUT_DEF)]_stall_broadcast_[pid].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} message]} {
  puts "FAIL  inputs  $message"
  exit 1
}

# Worst slack of the paths from the given clock pins, by the unit of their
# endpoint
proc slack_by_unit {from} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -from $from -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set unit [lindex [split $endpoint .] 0]
    if {[regexp {^u_lane\[(\d)\]} $endpoint -> lane]} {
      set unit "u_lane\[$lane\]"
    }
    set slack [get_property $path_end slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $endpoint]
    }
  }
  return $worst
}

set stall [slack_by_unit [get_pins {u_egress.stall_q$_SDFF_PP0_/CLK}]]
set broadcast_pins [get_pins -of_objects [get_cells u_control.bcast_*] -filter "direction == input && is_clock"]
if {[llength $broadcast_pins] == 0} {
  set broadcast_pins [get_pins u_control.bcast_*/CLK]
}
set broadcast [slack_by_unit $broadcast_pins]

puts [format "%-10s %12s %12s  %s" engine stall_ps broadcast_ps "worst endpoints"]
foreach lane $lanes {
  set unit "u_lane\[$lane\]"
  set line [format "%-10s" $unit]
  set ends {}
  foreach table [list $stall $broadcast] {
    if {[dict exists $table $unit]} {
      lassign [dict get $table $unit] slack endpoint
      append line [format " %12.1f" $slack]
      lappend ends $endpoint
      if {$slack < 0} {
        incr failures
      }
    } else {
      append line [format " %12s" none]
      incr failures
    }
  }
  puts "$line  [join $ends {, }]"
}

# The stall into the other units, the west end among them
dict for {unit entry} $stall {
  if {[string match u_lane* $unit]} continue
  lassign $entry slack endpoint
  puts [format "%-10s %12.1f %12s  %s" $unit $slack - $endpoint]
  if {$slack < 0} {
    incr failures
  }
}

# A negative slack, or an engine that no path reaches, fails.
puts [expr {$failures ? "STALL AND BROADCAST FAILED ($failures)" : "STALL AND BROADCAST PASSED"}]
exit [expr {$failures ? 1 : 0}]
