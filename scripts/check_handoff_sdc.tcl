# Hand-off constraints read on the hand-off netlist, each file in a timer session of its own

# The script plays two parts. Run by make, it checks the text of each file
# and starts one timer a file with HANDOFF_SDC set, which then reads the
# file and reports what happened. The files are the level's: one for each
# grade, and one for each test mode.
source flow/level.tcl
set sdc_names [dict keys $grades]
foreach mode [dict keys $mode_sdc] {
  lappend sdc_names ${level_name}_$mode
}
set prefix "sdc-check:"

# Reading one file
if {[info exists ::env(HANDOFF_SDC)]} {
  source flow/platform.tcl
  set handoff_dir $::env(BUILD_DIR)/handoff

  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $handoff_dir/$level_name.v
  link_design $top

  # A file that is read does not source anything of its own, so every
  # call of source while it is read is a fault.
  set sourced {}
  trace add execution source enter [list apply {{command op} {lappend ::sourced [lrange $command 1 end]}}]
  sta::redirect_string_begin
  set code [catch {read_sdc $::env(HANDOFF_SDC)} result]
  set messages [sta::redirect_string_end]

  if {$code} {
    puts "$prefix fault $result"
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      puts "$prefix fault $line"
    }
  }
  foreach call $sourced {
    puts "$prefix fault sources $call"
  }
  puts "$prefix clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  puts "$prefix done"
  exit 0
}

# Faults that show in the text: a source command, a path outside the
# hand-off and a library named in a driving cell. The library is one
# corner's, so a top that reads another corner would not find it.
proc text_faults {text} {
  set faults {}
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    set command_text [expr {[regexp {^\s*#} $line] ? "" : $line}]
    if {[regexp {(^|[;\[\{])\s*source\M} $command_text]} {
      lappend faults "line $line_number sources a file"
    }
    if {[regexp {(^|[\s\{\["])(/|~)} $line] || [regexp {\menv\(} $line]} {
      lappend faults "line $line_number names a path outside the hand-off"
    }
    if {[regexp {^\s*set_driving_cell\s.*-library\s} $command_text]} {
      lappend faults "line $line_number names a library in set_driving_cell"
    }
  }
  return $faults
}

# Clocks that the mode's own constraints create: the grade's clock file for
# the functional constraints
proc source_clocks {name} {
  global grades mode_sdc level_name
  if {[dict exists $grades $name]} {
    set file_name [dict get $grades $name]
  } else {
    set file_name [dict get $mode_sdc [string range $name [string length ${level_name}_] end]]
  }
  set source [open $file_name]
  set text [read $source]
  close $source
  set clocks [regexp -all -inline -line {^\s*create_(?:generated_)?clock\s.*-name\s+(\S+)} $text]
  lsort [lmap {match clock} $clocks {set clock}]
}

set handoff_dir $::env(BUILD_DIR)/handoff
set timer [auto_execok sta]
set failed 0

# One timer for each file, all three at once
set sessions {}
foreach name $sdc_names {
  set file_name $handoff_dir/$name.sdc
  if {![file readable $file_name] || $timer eq ""} {
    continue
  }
  set ::env(HANDOFF_SDC) $file_name
  dict set sessions $name [open |[list {*}$timer -no_splash -exit [info script] 2>@1] r]
}
unset -nocomplain ::env(HANDOFF_SDC)

foreach name $sdc_names {
  set file_name $handoff_dir/$name.sdc
  set faults {}
  if {![file readable $file_name]} {
    lappend faults "missing"
  } elseif {$timer eq ""} {
    lappend faults "no timer (sta) on the path"
  } else {
    set source [open $file_name]
    lappend faults {*}[text_faults [read $source]]
    close $source

    set reading {}
    set channel [dict get $sessions $name]
    set output [read $channel]
    if {[catch {close $channel} message]} {
      lappend faults "timer failed: [lindex [split [string trim $message] \n] end]"
    }
    set clocks ""
    set done 0
    foreach line [split $output \n] {
      if {[regexp "^$prefix (\\S+) ?(.*)" $line -> kind value]} {
        switch $kind {
          fault { lappend reading $value }
          clocks { set clocks $value }
          done { set done 1 }
        }
      }
    }
    if {!$done} {
      set last [lindex [split [string trim $output] \n] end]
      lappend faults "the timer stopped before the file was read: $last"
    } elseif {[catch {source_clocks $name} expected]} {
      lappend faults "no clocks to compare with: $expected"
    } else {
      if {![llength $expected]} {
        lappend faults "the source constraints of $name create no clock to compare with"
      }
      foreach clock $expected {
        if {$clock ni $clocks} {
          lappend faults "clock $clock missing"
        }
      }
      foreach clock $clocks {
        if {$clock ni $expected} {
          lappend faults "clock $clock not created by the source constraints of $name"
        }
      }
    }
    lappend faults {*}$reading
  }

  if {[llength $faults]} {
    set failed 1
    set count [llength $faults]
    puts "FAIL  $file_name: $count [expr {$count == 1 ? "fault" : "faults"}], the first: [lindex $faults 0]"
    foreach fault [lrange $faults 1 5] {
      puts "      $fault"
    }
  } else {
    puts "PASS  $file_name: read cleanly on the hand-off netlist, clocks [join $clocks {, }]"
  }
}
exit $failed
