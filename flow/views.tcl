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

# Cells that repair never takes: the flops are scan flops from placement on,
# and clock gates come from the RTL. SLVT is kept for the threshold step,
# which swaps cells on failing paths alone, and never for hold buffers.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL*}
set slvt_cells {*_SL}

# Hold plan. Hold is repaired on extracted wires only, since the estimates
# of placement and global routing read hold 10 to 20 ps worse than
# extraction and padded thousands of paths that did not need it. The target
# is the 6 ps that the chip top keeps, plus the most by which our timing
# read an endpoint better than sign-off on release 1.2 at FF.
set hold_target 9.0

# Hold is padded with the kit's delay cells in RVT, which give the most
# delay per um2 at FF (HB4xp67 about 370 ps/um2, against 230 for BUFx2).
# Repair inserts one only where the path's setup slack at SS covers it.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {} {
  global hold_target hold_cells slvt_cells
  set_dont_use {BUF*}
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [expr {$hold_target + 0.5}]
  set_dont_use $hold_cells
  unset_dont_use {BUF*}
  set_dont_use $slvt_cells
}

# The layout closes at the 1.25 GHz grade. The 1.125 GHz grade has the same
# budgets in ps at a longer period, so it is met on the way.
set func_constraints {constraints/vence_gmc_fast_clocks.sdc constraints/vence_gmc.sdc}
proc read_func_constraints {} {
  foreach file_name $::func_constraints {
    read_constraints $file_name
  }
}
