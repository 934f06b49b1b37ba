# Liberty view of the final layout at one corner (VIEW_CORNER = SS, TT or FF)

# Each corner has a session of its own, since a session with several gives
# the fast view the slow clock-to-output.
source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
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

# The functional constraints without the port driving cells, which the
# model would otherwise count into every arc of the chip's own drivers
set source [open constraints/vence_gmc.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set views_sdc $handoff_dir/vence_gmc_views.sdc
set target [open $views_sdc w]
puts -nonewline $target $text
close $target

set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $handoff_dir/vence_gmc.spef
write_timing_model -library_name vence_gmc_[string tolower $corner] $handoff_dir/vence_gmc_[string tolower $corner].lib
