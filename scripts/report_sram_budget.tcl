# SRAM pin slack of one configuration in one mode at one corner, and the
# macro figures at which it reaches zero (make sram-budget). SS times setup
# with the late figures, FF hold with the early ones. The table ends with
# its row count.
# LAYOUT_DEF=build/vence_gmc/final.def BUDGET_SPEF=build/signoff/vence_gmc/parasitics/SS.spef \
#   BUDGET_CORNER=SS BUDGET_SDC="constraints/vence_gmc_clocks.sdc constraints/vence_gmc.sdc" \
#   BUDGET_RATIOS="1.3 1.4 1.5" BUDGET_REPORT=out.tsv BUDGET_LIBERTY=liberty_copies \
#   openroad -exit scripts/report_sram_budget.tcl

# The kit's clock gates give the arc from CLK to GCLK that passes the clock
# the when condition "(ENA) + (!ENA * SE)". With test_mode held constant in
# shift and capture the timer drops that arc, and every register behind a
# gate loses its clock, so half the SRAM paths vanish. Sign-off times a copy
# of the libraries without that condition, and so do we: the copy blanks
# that when line on the GCLK pin of each ICG cell and keeps the line count.
proc clock_gate_copy {lib folder} {
  set input [open $lib r]
  set lines [split [read $input] \n]
  close $input
  set kept {}
  set depth 0
  set cell ""
  set pin ""
  set timing_depth -1
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    }
    if {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth $depth
    }
    if {$timing_depth >= 0 && $depth == $timing_depth + 1 && [string match ICG* $cell] && $pin eq "GCLK"
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      lappend kept [regsub {\S.*$} $line ""]
      incr dropped
      continue
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "$lib: no clock gate arc with a when condition, so the copy would equal the kit's"
  }
  set copy $folder/[file tail $lib]
  set output [open $copy w]
  puts -nonewline $output [join $kept \n]
  close $output
  puts "[file tail $lib]: $dropped clock gate arcs without their when condition"
  return $copy
}

if {[catch {
  set corner $::env(BUDGET_CORNER)
  if {$corner ni {SS FF}} {
    error "BUDGET_CORNER is $corner, not SS or FF"
  }
  source flow/platform.tcl
  source flow/level.tcl
  set lib_copies $::env(BUDGET_LIBERTY)
  file mkdir $lib_copies
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [clock_gate_copy $lib $lib_copies]
    }
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set ::clock_tree_built 1
  foreach file_name $::env(BUDGET_SDC) {
    # The body runs in the command's own scope, so it gets the name itself.
    with_output_to_variable messages [list read_sdc $file_name]
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages line]} {
      error "$file_name: $line"
    }
  }
  if {![file readable $::env(BUDGET_SPEF)]} {
    error "$::env(BUDGET_SPEF) is missing"
  }
  read_spef $::env(BUDGET_SPEF)
  if {[llength [all_clocks]] == 0} {
    error "no clock after $::env(BUDGET_SDC)"
  }
  set ratios $::env(BUDGET_RATIOS)
  set report [open $::env(BUDGET_REPORT) w]
} message]} {
  puts "FAIL  inputs  $message"
  exit 1
}

# SS: setup, late figures. FF: hold, early figures.
if {$corner eq "SS"} {
  set path_delay max
  set side -late
  set check setup
} else {
  set path_delay min
  set side -early
  set check hold
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set rows 0
proc row {args} {
  global report rows
  puts $report [join $args \t]
  incr rows
}

# Pins of one macro type by group: rd_out, and each input bus or pin but the clock
proc pin_groups {instances} {
  set groups {}
  foreach pin [get_pins -of_objects $instances] {
    set name [get_full_name $pin]
    if {![regexp {/([^/\[]+)(\[\d+\])?$} $name -> group]} {
      error "unparsed pin name $name"
    }
    if {[get_property $pin is_clock] || $group eq "clk"} {
      continue
    }
    dict lappend groups $group $pin
  }
  return $groups
}

proc is_output {pins} {
  expr {[get_property [lindex $pins 0] direction] eq "output"}
}

# Worst path of a group, launched at the macro's outputs or captured at its
# inputs: slack, check margin, startpoint, endpoint and the number of path
# ends. Path ends last only until the next search, so they are read at once.
proc group_worst {pins} {
  global path_delay
  set where [expr {[is_output $pins] ? "-through" : "-to"}]
  set ends [find_timing_paths -path_delay $path_delay $where $pins -group_path_count 10000000 \
    -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  dict create slack [$worst slack] margin [$worst margin] count [llength $ends] \
    start [get_full_name [get_property $worst startpoint]] end [get_full_name [get_property $worst endpoint]]
}

# The macro's figure on a group's worst path: its clock-to-output arc, the
# delay on the output pin's line of the path report, or its check against
# the clock
proc view_figure {worst pins} {
  global path_delay
  if {![is_output $pins]} {
    return [dict get $worst margin]
  }
  set output [dict get $worst start]
  with_output_to_variable text [list report_checks -path_delay $path_delay -through [get_pins $output] \
    -digits 6]
  foreach line [split $text \n] {
    if {[string first " $output (" $line] >= 0 && [regexp {^\s*(-?[0-9.]+)\s} $line -> delay]} {
      return [sta::time_ui_sta $delay]
    }
  }
  error "no line of $output in the path to [dict get $worst end]"
}

# A derate of the macro's lib cell on the corner's side
proc set_derate {lib_cell kind value} {
  global side
  set_timing_derate $kind $side $value $lib_cell
}

set macro_types [lmap lib $macro_libs {file rootname [file tail $lib]}]
foreach type $macro_types {
  set lib_cell [get_lib_cells $type/$type]
  set instances [get_cells -quiet -filter "ref_name == $type"]
  if {[llength $instances] == 0} {
    puts "FAIL  no instance of $type"
    exit 1
  }
  row instances $type [llength $instances]
  set groups [pin_groups $instances]

  # Worst path of each group, and the macro figure on it as the
  # constraints derate it
  set worst {}
  dict for {group pins} $groups {
    set found [group_worst $pins]
    if {$found eq ""} {
      row worst $type $group $check - - 0 - -
      continue
    }
    set view [view_figure $found $pins]
    set kind [expr {[is_output $pins] ? "-cell_delay" : "-cell_check"}]
    dict set worst $group [list [dict get $found slack] $view $kind]
    row worst $type $group $check [ps [dict get $found slack]] [ps $view] [dict get $found count] \
      [dict get $found start] [dict get $found end]
  }

  # The figures at a derate of 1, so that each budget can be set as a derate
  foreach kind {-cell_delay -cell_check} {
    set nominal($kind) ""
    set derate($kind) ""
  }
  dict for {group entry} $worst {
    lassign $entry slack view kind
    if {$nominal($kind) ne ""} continue
    set_derate $lib_cell $kind 1.0
    set pins [dict get $groups $group]
    set nominal($kind) [view_figure [group_worst $pins] $pins]
    set derate($kind) [expr {$view / $nominal($kind)}]
    set_derate $lib_cell $kind $derate($kind)
    row view $type $kind [ps $nominal($kind)] [format %.4f $derate($kind)]
  }

  # Budget of this mode: the macro figure at which the worst group of each
  # kind reaches zero slack, timed again at that figure. At FF the output's
  # figure is a least clock-to-output, and a negative one stands at 0.
  foreach kind {-cell_delay -cell_check} {
    set budget ""
    dict for {group entry} $worst {
      lassign $entry slack view group_kind
      if {$group_kind ne $kind} continue
      set figure [expr {($check eq "hold" && $kind eq "-cell_delay") ? $view - $slack : $view + $slack}]
      if {$budget eq "" || ($check eq "hold" && $kind eq "-cell_delay" ? $figure > $budget : $figure < $budget)} {
        set budget $figure
      }
    }
    if {$budget eq ""} continue
    set value [expr {max($budget, 0.0) / $nominal($kind)}]
    set_derate $lib_cell $kind $value
    dict for {group entry} $worst {
      if {[lindex $entry 2] ne $kind} continue
      set found [group_worst [dict get $groups $group]]
      row confirm $type $group $check [ps $budget] [format %.4f $value] [ps [dict get $found slack]]
    }
    set_derate $lib_cell $kind $derate($kind)
  }

  # Worst slack at the derates that the cells' corner ratios give. At SS
  # they scale both the clock-to-output and the setup check, at FF the
  # clock-to-output only, since the cells give no ratio for a hold check.
  foreach ratio $ratios {
    set kinds [expr {$check eq "setup" ? {-cell_delay -cell_check} : {-cell_delay}}]
    foreach kind $kinds {
      if {$nominal($kind) ne ""} {
        set_derate $lib_cell $kind $ratio
      }
    }
    dict for {group pins} $groups {
      set found [group_worst $pins]
      if {$found ne ""} {
        row ratio $type $group $check $ratio [ps [dict get $found slack]]
      }
    }
    foreach kind $kinds {
      if {$nominal($kind) ne ""} {
        set_derate $lib_cell $kind $derate($kind)
      }
    }
  }
}

puts $report "end\t$rows"
close $report
puts "SCRIPT FINISHED: $rows rows in $::env(BUDGET_REPORT)"
