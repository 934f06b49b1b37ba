# Technology, cells and macros, at the slow and fast corners
source flow/platform.tcl

define_corners slow fast
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [corner_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set build_dir $::env(BUILD_DIR)

# Constraints, with a stop on any name in them that matches nothing
proc read_constraints {file_name} {
  with_output_to_variable messages {
    read_sdc $file_name
  }
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} {
    error "$file_name: $line"
  }
}
