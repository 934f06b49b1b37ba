# Failing endpoints of a routed layout by group, with the worst paths of each,
# at one corner and one mode, on our own extraction
#   LAYOUT_DEF=... TIMING_SDC="clocks.sdc mode.sdc" TIMING_CORNER=SS|FF \
#   TIMING_LABEL=func openroad -exit scripts/report_timing_groups.tcl

set corner $::env(TIMING_CORNER)
set delay [dict get {SS max FF min} $corner]
set label $::env(TIMING_LABEL)

source flow/platform.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Wires are extracted before the constraints are read, so that the port
# delays take their reference pin with the wires in.
source flow/rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The timer takes extracted wires only through SPEF.
set spef_file [file rootname $::env(LAYOUT_DEF)]_timing_groups_[pid].spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
set ::clock_tree_built 1
foreach file_name $::env(TIMING_SDC) {
  read_sdc $file_name
}
set_propagated_clock [all_clocks]

# Every failing endpoint, its worst path only. The path ends are read in one
# pass, since a later query can free them.
proc logic_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  if {![get_property [get_property $path_end startpoint] is_port]} {
    incr levels -1
  }
  return $levels
}

set failing {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
  lappend failing [list [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [logic_levels $path_end] [get_name [$path_end target_clk]]]
}

# Group of a path: port paths first, then SRAM pins, then crossings, then
# the capturing clock. A register's clock is read at its clock pin.
proc pin_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set cell [get_cells -of_objects [get_pins $name]]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  return register
}

proc launch_clock {name} {
  set cell [get_cells -of_objects [get_pins $name]]
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

set groups [dict create]
foreach entry $failing {
  lassign $entry start end slack levels capture
  set kinds [list [pin_kind $start] [pin_kind $end]]
  if {"port" in $kinds} {
    set group ports
  } elseif {"sram" in $kinds} {
    set group sram
  } else {
    set launch [launch_clock $start]
    if {$launch ne $capture} {
      set group "$launch->$capture"
    } else {
      set group $capture
    }
  }
  dict lappend groups $group $entry
}

set check [dict get {max setup min hold} $delay]
puts [format "TIMING %s %s %s: worst %.1f ps" $label $corner $check [sta::worst_slack -$delay]]
puts [format "%-18s %9s %12s %12s" group endpoints "worst (ps)" "total (ps)"]
set total 0
foreach group [lsort [dict keys $groups]] {
  set ends [dict get $groups $group]
  set sum 0.0
  foreach entry $ends {
    set sum [expr {$sum + [lindex $entry 2]}]
  }
  incr total [llength $ends]
  puts [format "%-18s %9d %12.1f %12.1f" $group [llength $ends] [lindex $ends 0 2] $sum]
}
puts [format "%-18s %9d" all $total]

foreach group [lsort [dict keys $groups]] {
  puts "\nWorst paths, $group"
  puts [format "%9s %6s  %-50s %s" slack levels startpoint endpoint]
  foreach entry [lrange [dict get $groups $group] 0 7] {
    lassign $entry start end slack levels
    puts [format "%9.1f %6d  %-50s %s" $slack $levels $start $end]
  }
}
