# Worst setup paths, one line each: slack, logic levels, start and end

proc write_path_levels {corner count file_name} {
  set report [open $file_name w]
  puts $report [format "%9s %6s  %-56s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $count -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set levels 0
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr levels
      }
    }
    # The launching register's own output is no logic level.
    if {![get_property $start is_port]} {
      incr levels -1
    }
    puts $report [format "%9.1f %6d  %-56s %s" [get_property $path_end slack] $levels \
      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  }
  close $report
}
