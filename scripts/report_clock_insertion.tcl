# Clock insertion at the port registers, per clock, at one corner
#   LEVEL=vence_gmc LAYOUT_DEF=build/vence_gmc/final.def GRADE_CLOCKS=constraints/vence_gmc_fast_clocks.sdc \
#   INSERTION_CORNER=SS openroad -exit scripts/report_clock_insertion.tcl
#
# The registers behind the input ports and in front of the output ports must
# see their clock within the level's limit (300 ps) at the slow corner, or
# the 355 ps output budget at 0.8 ns is lost to the launch (VENCE-GMC
# floorplan and clocking, section Clocking).
# The fast corner is reported without a limit.

set corner $::env(INSERTION_CORNER)

if {[catch {
  source flow/platform.tcl
  source flow/level.tcl
  set limit_ps [dict get [list SS $clock_insertion_limit FF inf] $corner]
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  source flow/rc.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The timer takes extracted wires only through SPEF.
  set spef_file [file rootname $::env(LAYOUT_DEF)]_clock_insertion_[pid].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set ::clock_tree_built 1
  read_sdc $::env(GRADE_CLOCKS)
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL  inputs  $message"
  exit 1
}

# Port registers, by instance: every register that a functional input
# reaches or that drives a functional output. The clock and test ports reach
# every flop through the scan enable and the chains, so they are left out.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|cfg_clk|scan_en|scan_in.*|test_mode)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to $data_outputs -group_path_count 100000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path_end startpoint]
}
foreach pin $port_pins {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Latency of each register's active edge, midway between early and late,
# from the same measure that places the port budgets
set failures 0
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts [format "%-8s %-4s %9s %9s %9s %9s  %s" clock corner registers "min (ps)" "mean (ps)" "max (ps)" "latest register"]
foreach clock {clk cfg_clk} {
  if {![dict exists $latencies $clock]} {
    puts "FAIL  $clock reaches no register"
    incr failures
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set register [get_full_name [$pin instance]]
    if {![dict exists $port_registers $register]} continue
    dict for {name seconds} $corners {
      lappend times [list [expr {$seconds * 1e12}] $register]
    }
  }
  if {![llength $times]} {
    puts "FAIL  no port register on $clock"
    incr failures
    continue
  }
  set times [lsort -real -index 0 $times]
  set values [lmap entry $times {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [lindex $times end] latest latest_register
  puts [format "%-8s %-4s %9d %9.1f %9.1f %9.1f  %s" $clock $corner [llength $times] [lindex $values 0] \
    $mean $latest $latest_register]
  if {$latest > $limit_ps} {
    puts [format "FAIL  %s insertion %.1f ps at %s over %.0f ps" $clock $latest $corner $limit_ps]
    incr failures
  }
}

puts [expr {$failures ? "CLOCK INSERTION FAILED ($failures)" : "CLOCK INSERTION PASSED"}]
exit [expr {$failures ? 1 : 0}]
