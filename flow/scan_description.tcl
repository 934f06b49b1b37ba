# Scan chains of the final netlist in shift order, with the polarity of
# every link, for the test program
source flow/platform.tcl
source flow/level.tcl
source flow/scan_plan.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set file_name $handoff_dir/${level_name}_scan.txt
file delete $file_name

foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_sdc [dict get $grades $layout_grade]
read_sdc $func_sdc
set block [ord::get_db_block]

# Shift settings, as the shift constraints give them
set shift_file [dict get $mode_sdc shift]
set source [open $shift_file]
set shift_sdc [read $source]
close $source
if {![regexp -line {^create_clock -name clk -period (\S+)} $shift_sdc -> shift_period]} {
  error "$shift_file: no shift clock"
}
set shift_settings {}
foreach port {scan_en test_mode} {
  if {![regexp -line "^set_case_analysis (\\S+) \\\[get_ports $port\\\]" $shift_sdc -> value]} {
    error "$shift_file: no shift value for $port"
  }
  lappend shift_settings "$port $value"
}

# Scan flops of each domain, and the spares
set config {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set config [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    dict set scan_flops [$inst getName] 0
  }
}

# Buffer or inverter, by the Liberty function of the cell
proc buffering {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return ""
  } elseif {[get_property $cell is_buffer]} {
    return buffer
  } elseif {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

# Loads of a net through buffers and inverters, each with the number of
# inversions on the way
proc loads_past_buffers {net {inversions 0}} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set kind [buffering $inst]
    if {$kind eq ""} {
      lappend loads [list $pin $inversions]
      continue
    }
    set step [expr {$kind eq "inverter" ? 1 : 0}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_past_buffers [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads [list $port $inversions]
    }
  }
  return $loads
}

proc polarity {inversions} {
  expr {$inversions % 2 ? "inverting" : "true"}
}

# Each chain from scan_in through SI and QN to scan_out. A QN output
# inverts, so every link behind a flop counts one inversion for it.
set lines {}
set errors {}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set driver_inversions 0
  set total 0
  set domains {}
  set rows {}
  set out_link ""
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads_past_buffers $net] {
      lassign $load pin inversions
      if {[string match *dbBTerm $pin]} {
        if {[string match scan_out* [$pin getName]]} {
          lappend next [list $pin $inversions]
        }
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [list [$pin getInst] $inversions]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] load inversions
    set link [expr {($driver_inversions + $inversions) % 2}]
    set total [expr {($total + $link) % 2}]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] eq $scan_out} {
        set out_link $link
      }
      break
    }
    set name [$load getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      break
    }
    dict set scan_flops $name 1
    dict set domains [expr {[dict exists $config $name] ? "cfg_clk" : "clk"}] 1
    lappend rows [format "%8d  %-9s  %-9s  %s" [expr {[llength $rows] + 1}] \
      [polarity $link] [polarity $total] [string map {\\ {}} $name]]
    set net [[$load findITerm QN] getNet]
    set driver_inversions 1
  }

  # Where the walk stopped, if not at the chain's own scan_out
  set place [expr {[llength $rows] ? "after [llength $rows] flops" : "at $scan_in"}]
  if {$out_link eq ""} {
    if {$net eq "NULL"} {
      lappend errors "chain $chain breaks $place: an open output"
    } elseif {[llength $next] == 0} {
      lappend errors "chain $chain breaks $place: no scan input or scan_out on the next net"
    } elseif {[llength $next] > 1} {
      lappend errors "chain $chain forks $place into [llength $next] loads"
    } elseif {[string match *dbBTerm $load]} {
      lappend errors "chain $chain reaches [$load getName] $place"
    } else {
      lappend errors "chain $chain meets [string map {\\ {}} [$load getName]] $place, a flop off the list or met before"
    }
  }
  if {[dict size $domains] > 1} {
    lappend errors "chain $chain mixes the clk and cfg_clk domains"
  }
  incr chained [llength $rows]

  lappend lines "" [format "chain %d  %s to %s  domain %s  length %d" \
    $chain $scan_in $scan_out [join [dict keys $domains] +] [llength $rows]]
  lappend lines [format "%8s  %-9s  %-9s  %s" position link total flop]
  lappend lines {*}$rows
  if {$out_link ne ""} {
    lappend lines [format "%8s  %-9s  %-9s  %s" out [polarity $out_link] [polarity $total] $scan_out]
  }
}

# Every scan flop outside the spares on a chain
set left_out [dict keys [dict filter $scan_flops value 0]]
if {[llength $left_out]} {
  lappend errors "scan flops in no chain: [llength $left_out], the first [string map {\\ {}} [lindex $left_out 0]]"
}
if {[llength $errors]} {
  error "scan chains: [join $errors {; }]"
}

file mkdir $handoff_dir
set out [open $file_name w]
puts $out "# [$block getName] scan chains of the final netlist, $scan_chain_count chains, $chained flops"
puts $out [format "# shift: %s, clock clk at %.1f ns (the cfg_clk chains shift on clk through the test clock mux)" \
  [join $shift_settings ", "] [expr {$shift_period / 1000.0}]]
puts $out "# spare flops in no chain: $spares"
puts $out "# link: polarity from the previous QN, or scan_in, to this SI, inverters included; total: from scan_in"
puts -nonewline $out [join $lines \n]\n
close $out
puts "$chained flops in $scan_chain_count chains written to $file_name"
