# Technology, cells and macros, at the slow and fast corners
source flow/platform.tcl
source flow/level.tcl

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

# Cells that repair never takes: the flops are scan flops from placement on,
# and clock gates come from the RTL. SLVT is kept for the threshold step,
# which swaps cells on failing paths alone, and never for hold buffers.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL*}
set slvt_cells {*_SL}

# The layout closes at the clocks of the level's layout grade.
set func_constraints [list [dict get $grades $layout_grade] $func_sdc]
proc read_func_constraints {} {
  foreach file_name $::func_constraints {
    read_constraints $file_name
  }
}
