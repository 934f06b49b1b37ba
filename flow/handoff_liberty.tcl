# Liberty view of the final layout at one grade of the level (GRADE) and one
# corner (VIEW_CORNER = SS, TT or FF)

# Each corner has a session of its own, since a session with several gives
# the fast view the slow clock-to-output.
source flow/platform.tcl
source flow/level.tcl
set build_dir $::env(BUILD_DIR)
set grade $::env(GRADE)
set corner $::env(VIEW_CORNER)
set handoff_dir $build_dir/handoff

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/final.odb

# The grade's clocks and the functional constraints without the port
# driving cells, which the model would otherwise count into every arc of the
# chip's own drivers
set text ""
foreach file_name [list [dict get $grades $grade] $func_sdc] {
  set source [open $file_name]
  append text [read $source] \n
  close $source
}
regsub -all -line {^set_driving_cell .*$} $text {} text
set views_sdc $handoff_dir/${grade}_views.sdc
set target [open $views_sdc w]
puts -nonewline $target $text
close $target

# Parasitics before constraints, so that the port delays take their
# reference pin with the wires in, as the hand-off constraints do
read_spef $handoff_dir/$level_name.spef
set ::clock_tree_built 1
read_sdc $views_sdc
set name ${grade}_[string tolower $corner]
write_timing_model -library_name $name $handoff_dir/$name.lib
