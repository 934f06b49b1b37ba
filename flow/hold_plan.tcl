# Hold target and delay cells of the repair on extracted wires

# Hold is repaired on extracted wires only, since the estimates
# of placement and global routing read hold 10 to 20 ps worse than
# extraction and padded thousands of paths that did not need it. The target
# is the 6 ps that sign-off must keep, plus the most by which our timing read
# an endpoint within reach of repair (under 20 ps at sign-off) better than
# sign-off did on release 1.2 at FF: 5.05 ps (make hold-correlation).
set hold_target 11.1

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

