# Skew that each register received from the clock tree, and whether its
# paths still meet at 0.8 ns without it, at the slow corner
#   LAYOUT_DEF=build/vence_gmc/final.def SKEW_REPORT=build/vence_gmc/useful_skew.tsv \
#   openroad -exit scripts/report_useful_skew.tcl
#
# A register's skew is its clock arrival less the mean arrival of the flops
# of its clock. A late clock gave the paths into the register that much and
# took it from the paths out of it, an early one the other way round. The
# skew is needed where taking it away would leave a path into or out of the
# register short. The largest needed skew bounds what the tree may spend.

if {[catch {
  source flow/platform.tcl
  foreach lib [concat [corner_libs SS] $macro_libs] {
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
  set spef_file [file rootname $::env(LAYOUT_DEF)]_useful_skew_[pid].spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set ::clock_tree_built 1
  read_sdc constraints/vence_gmc_fast_clocks.sdc
  read_sdc constraints/vence_gmc.sdc
  set_propagated_clock [all_clocks]
  set report [open $::env(SKEW_REPORT) w]
} message]} {
  puts "FAIL  inputs  $message"
  exit 1
}

proc value_ps {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set failures 0
set bound 0.0
puts $report "register\tclock\tskew_ps\tslack_in_ps\tslack_out_ps\tneeded"
foreach clock {clk cfg_clk} {
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match spare_* [get_full_name $cell]]} continue
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
    if {[get_property [get_property $cell liberty_cell] is_memory]} continue
    set arrival [value_ps $clock_pin arrival_max_rise]
    if {$arrival eq ""} {
      puts "FAIL  [get_full_name $clock_pin]: no clock arrival"
      incr failures
      continue
    }
    lappend registers [list $cell $arrival]
  }
  if {![llength $registers]} {
    puts "FAIL  $clock: no registers"
    incr failures
    continue
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [lindex $register 1]}]
  }
  set mean [expr {$sum / [llength $registers]}]

  set needed 0
  set counted 0
  foreach register $registers {
    lassign $register cell arrival
    set name [get_full_name $cell]
    set slack_in ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [value_ps $pin slack_max]
      if {$slack ne "" && ($slack_in eq "" || $slack < $slack_in)} {
        set slack_in $slack
      }
    }
    set slack_out ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [value_ps $pin slack_max]
      if {$slack ne "" && ($slack_out eq "" || $slack < $slack_out)} {
        set slack_out $slack
      }
    }
    if {$slack_in eq "" && $slack_out eq ""} {
      puts "FAIL  $name: no timed path in or out"
      incr failures
      continue
    }
    set skew [expr {$arrival - $mean}]
    set short 0
    if {$skew > 0 && $slack_in ne "" && $slack_in - $skew < 0} {
      set short 1
    }
    if {$skew < 0 && $slack_out ne "" && $slack_out + $skew < 0} {
      set short 1
    }
    if {$short} {
      incr needed
      set bound [expr {max($bound, abs($skew))}]
    }
    incr counted
    puts $report [format "%s\t%s\t%.1f\t%s\t%s\t%d" $name $clock $skew \
      [expr {$slack_in eq "" ? "-" : [format %.1f $slack_in]}] \
      [expr {$slack_out eq "" ? "-" : [format %.1f $slack_out]}] $short]
  }
  puts [format "%s: %d registers, mean arrival %.1f ps, %d need their skew" $clock $counted $mean $needed]
}
close $report

if {$failures} {
  puts "USEFUL SKEW REPORT FAILED ($failures)"
  exit 1
}
puts [format "useful skew bound %.1f ps" $bound]
