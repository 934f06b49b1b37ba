# Insertion delay and skew of each clock at each corner

# The first line of each part counts the flops alone, midway between early
# and late arrival, as the port budgets do. The latency report below it
# takes in the clock gates and SRAMs as well.
proc write_clock_report {file_name} {
  set report [open $file_name w]
  foreach clock {clk cfg_clk} {
    set sinks [::clock_arrival::sinks $clock]
    foreach corner {slow fast} {
      puts $report "== $clock, $corner corner"
      if {![dict exists $sinks $corner]} {
        puts $report "no flops on the tree"
        continue
      }
      set times [lsort -real [dict values [dict get $sinks $corner]]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "flops %d, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
      with_output_to_variable latency {report_clock_latency -clock $clock -corner $corner}
      puts $report [string trim $latency]
      puts $report ""
    }
  }
  close $report
}
