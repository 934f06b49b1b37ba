# Settings of the level that LEVEL names (vence_gmc when it is not set)
set level_name [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "vence_gmc"}]
if {![file readable flow/levels/$level_name.tcl]} {
  error "no settings for level $level_name (flow/levels/$level_name.tcl)"
}
source flow/levels/$level_name.tcl

# Run by itself, the script prints each Tcl expression given to it, one a
# line, which is how make reads the settings.
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  foreach expression $argv {
    puts [subst $expression]
  }
}
