# Hold paths at FF in one mode, timed as the hold stages time them
# (make hold-buffers, hold-correlation). Each table ends with its row count.

source flow/views.tcl
set mode $::env(HOLD_MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $build_dir/final.odb
source flow/rc.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $report_dir/hold_paths_$mode.spef
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
file delete $spef_file

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_func_constraints
} else {
  read_constraints [dict get $mode_sdc $mode]
}
puts [format "%s hold at the fast corner: %.2f ps" $mode [sta::worst_slack -min]]

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Early arrival of a register's or macro's launching clock edge at the fast
# corner, taken once per clock pin
proc launch_arrival {pin clock} {
  global launch_cache
  set key [name $pin],$clock
  if {![info exists launch_cache($key)]} {
    with_output_to_variable text {report_arrival -scene fast -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising arrival of $clock at [name $pin]"
    }
    set launch_cache($key) $early
  }
  return $launch_cache($key)
}

# Clock pin of the instance that launches a path, or the empty string for a port
proc launch_clock_pin {start} {
  if {[get_property $start is_port]} {
    return ""
  }
  set inst [$start instance]
  foreach pin_name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "no clock pin on [name $inst], which launches a path"
}

# Worst hold path of every endpoint
set table [open $report_dir/hold_endpoints_$mode.tsv w]
puts $table [join {endpoint role port slack_ps startpoint launch_clock capture_clock launch_ps capture_ps crpr_ps} \t]
set count 0
foreach end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 10000000] {
  set pin [$end pin]
  set start [get_property $end startpoint]
  set launch_clock [name [$end source_clk]]
  set capture_clock [name [$end target_clk]]
  set clock_pin [launch_clock_pin $start]
  if {$clock_pin eq ""} {
    set launch [ps [[lindex [$end points] 0] arrival]]
  } else {
    set launch [launch_arrival $clock_pin $launch_clock]
  }
  set capture [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
  puts $table [join [list [name $pin] [$end check_role] [get_property $pin is_port] [ps [$end slack]] \
    [name $start] $launch_clock $capture_clock $launch $capture [ps [$end check_crpr]]] \t]
  incr count
}
puts $table "end\t$count"
close $table
puts "$mode: $count hold endpoints"

# Endpoints behind each hold buffer, through any further buffers
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc reached_pins {inst} {
  set pins {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $pins
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    if {[is_buffer $load]} {
      lappend pins {*}[reached_pins $load]
    } else {
      lappend pins [string map {\\ {}} [$load getName]]/[[$term getMTerm] getName]
    }
  }
  foreach port [$net getBTerms] {
    lappend pins [string map {\\ {}} [$port getName]]
  }
  return $pins
}

# A buffer whose loads include a gate reaches the endpoints of the worst
# hold paths through that gate's pin. A gate may have no path in a test mode,
# where case analysis holds it; the summary fails only if a buffer reaches
# no timed endpoint in the mode whose stage added it.
proc is_endpoint {pin_name} {
  expr {![string match */* $pin_name] || [regexp {/(D|SI|SE|addr_in\[\d+\]|wd_in\[\d+\]|we_in|ce_in)$} $pin_name]}
}

proc endpoints_through {pin_name} {
  set endpoints {}
  foreach end [sta::find_timing_paths -through [get_pins $pin_name] -path_delay min -corner fast \
      -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [name [$end pin]]
  }
  return $endpoints
}

set table [open $report_dir/hold_buffers_$mode.tsv w]
puts $table [join {buffer master area_um2 loads endpoints} \t]
set count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set loads [lsort -unique [reached_pins $inst]]
  set endpoints {}
  foreach pin_name $loads {
    if {[is_endpoint $pin_name]} {
      lappend endpoints $pin_name
    } else {
      lappend endpoints {*}[endpoints_through $pin_name]
    }
  }
  puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] [format %.6f $area] \
    [join $loads " "] [join [lsort -unique $endpoints] " "]] \t]
  incr count
}
puts $table "end\t$count"
close $table
puts "$mode: $count hold buffers"
