# Worst slack between clk and cfg_clk at one grade of the level (GRADE) and
# one corner (CROSS_CORNER = SS for setup or FF for hold)

# Each corner has a session of its own, as the Liberty views do, so that no
# slow-corner delay reaches the fast corner's figures.
source flow/platform.tcl
source flow/level.tcl
set build_dir $::env(BUILD_DIR)
set grade $::env(GRADE)
set corner $::env(CROSS_CORNER)
set handoff_dir $build_dir/handoff
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Parasitics before constraints, so that the port delays take their
# reference pin with the wires in, as the hand-off constraints do
read_spef $handoff_dir/$level_name.spef
set ::clock_tree_built 1
read_sdc [dict get $grades $grade]
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Derate and uncertainty as the functional constraints set them
set source [open $func_sdc]
set sdc [read $source]
close $source
foreach {name pattern} {
  setup {^set_clock_uncertainty -setup (\S+) }
  hold {^set_clock_uncertainty -hold (\S+) }
  early {^set_timing_derate -early (\S+)$}
  late {^set_timing_derate -late (\S+)$}
  sram_early {^set_timing_derate -cell_delay -early (\S+) \$sram_cells}
  sram_late {^set_timing_derate -cell_delay -late (\S+) \$sram_cells}
} {
  if {![regexp -line $pattern $sdc -> value]} {
    error "$func_sdc: no $name setting"
  }
  set applied($name) $value
}

# Each domain's registers by their clock pins. The test clock mux lets clk
# reach the configuration registers too, so those come off clk's list.
set domain_pins [dict create cfg_clk [all_registers -clock cfg_clk -clock_pins]]
set config {}
foreach pin [dict get $domain_pins cfg_clk] {
  dict set config [get_full_name $pin] 1
}
set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![dict exists $config [get_full_name $pin]]} {
    lappend clk_pins $pin
  }
}
dict set domain_pins clk $clk_pins

# Worst path into a register or clock gate of the other domain. Output
# ports are endpoints of their own budgets, so each one is passed over.
set rows {}
set path_count [expr {[llength [all_outputs]] + 1}]
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -from [dict get $domain_pins $launch] \
      -to [get_clocks $capture] -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    if {![[get_property $path_end endpoint] is_top_level_port]} {
      set worst $path_end
      break
    }
  }
  if {$worst eq ""} {
    error "no $check path from $launch to $capture"
  }
  lappend rows [format "%-8s %-8s %9.1f  %s  %s" $launch $capture [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set file_name $handoff_dir/${grade}_crossing_$corner.txt
set out [open $file_name w]
puts $out "# [[ord::get_db_block] getName] worst $check slack between clk and cfg_clk at $corner, $grade clocks ([get_property [get_clocks clk] period] and [get_property [get_clocks cfg_clk] period] ps), between registers with ports left out"
puts $out "# final database, extracted SPEF, functional constraints, propagated clocks"
puts $out [format "# derate early %s late %s (SRAM cell delay %s and %s), %s uncertainty %s ps" \
  $applied(early) $applied(late) $applied(sram_early) $applied(sram_late) $check $applied($check)]
puts $out [format "%-8s %-8s %9s  %s  %s" from to slack startpoint endpoint]
puts $out [join $rows \n]
close $out
puts [join $rows \n]
