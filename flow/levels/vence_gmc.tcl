# Four-engine part, released as 1.3 at two grades on one layout

# Design
set top vence_gmc
set rtl_list rtl/files.f

# Grades and their clocks. Synthesis reads the 1.125 GHz clocks; the layout
# closes at the 1.25 GHz clocks, which meets the slower grade on the way.
set grades {
  vence_gmc      constraints/vence_gmc_clocks.sdc
  vence_gmc_fast constraints/vence_gmc_fast_clocks.sdc
}
set synthesis_grade vence_gmc
set layout_grade vence_gmc_fast

# Functional constraints of every grade, and the test modes
set func_sdc constraints/vence_gmc.sdc
set mode_sdc {
  shift   constraints/vence_gmc_shift.sdc
  capture constraints/vence_gmc_capture.sdc
}

# Outline, fixed at RTL freeze (floorplan specification, Outline). The core
# sits 2.16 um in from the die edge, a whole number of rows (0.27 um),
# placement sites (0.054 um) and M4 and M5 tracks (0.048 um), so the SRAMs on
# the south edge of the core have their pins on track.
set die_width 383.184
set die_height 80.46
set core_margin 2.16
set starting_utilization 52.0
set outline_aspect 5.0

# Banks
set bank_height 42.0
set table_bank_width 16.72
set stats_bank_width 8.36

# Regions from west to east in the order of the data flow: name, units and
# the width of their banks
set lanes {0 1 2 3}
set regions [list \
  west   {u_ingress u_cordic u_dispatch} 0 \
  lane0  {u_lane[0]} [expr {2 * $table_bank_width}] \
  lane1  {u_lane[1]} [expr {2 * $table_bank_width}] \
  middle {u_control u_regs u_clocks} 0 \
  lane2  {u_lane[2]} [expr {2 * $table_bank_width}] \
  lane3  {u_lane[3]} [expr {2 * $table_bank_width}] \
  stats  {u_stats} [expr {2 * $stats_bank_width}] \
  east   {u_merge u_egress} 0]

# The east region holds two spare clusters (3.8 um wide) beside the
# statistics bank's keep-out.
set east_min_width 6.5

# Macros: instance, region, and the side of the region it stands on
set macro_places {
  u_lane[0].u_bank_even.u_macro lane0 west
  u_lane[0].u_bank_odd.u_macro  lane0 east
  u_lane[1].u_bank_even.u_macro lane1 west
  u_lane[1].u_bank_odd.u_macro  lane1 east
  u_lane[2].u_bank_even.u_macro lane2 west
  u_lane[2].u_bank_odd.u_macro  lane2 east
  u_lane[3].u_bank_even.u_macro lane3 west
  u_lane[3].u_bank_odd.u_macro  lane3 east
  u_stats.u_bank[0].u_macro     stats west
  u_stats.u_bank[1].u_macro     stats east
}

# Fenced regions and their units
set fence_units {west {u_ingress u_cordic u_dispatch} east {u_merge u_egress}}

# Pins stand where release 1.1 placed them, and the floorplan check holds
# their edges and order to the same list.
set pin_places flow/release_pins.tcl
set pin_reference flow/release_pins.tcl

# Spare clusters by region: x as a fraction of the region's width, y in um
# from the die's south edge. In a lane, four clusters sit in the channel
# between the banks and four in the rows above them, clear of the clock
# trunk's row at y 64.
set lane_spares {0.40 12 0.60 12 0.40 32 0.60 32 0.12 52 0.88 52 0.12 70 0.88 70}
set spare_places [dict create \
  west   {0.5 12 0.5 30 0.5 50 0.5 70} \
  lane0  $lane_spares \
  lane1  $lane_spares \
  middle {0.3 20 0.7 20 0.3 56 0.7 56} \
  lane2  $lane_spares \
  lane3  $lane_spares \
  stats  {0.5 15 0.5 35 0.2 56 0.8 56} \
  east   {0.5 20 0.5 56}]

# Clock trunk row, below the core's top edge
set clock_trunk_depth 14.0

# Supply straps: layer, width, spacing, pitch and offset in um
set supply_straps {
  M5 0.12  0.072 5.4  0.3
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.544 21.6 2.16
  M8 1.6   1.6   10.8 1.6
  M9 1.6   1.6   21.6 4.32
}

# Scan
set scan_chain_count 16

# Targets of the own checks. The outline was sized at 52% on the release 1.0
# netlist (cells and macros in um2). The hold-cell limits are release 1.3's
# for its 13,048 flops and scale with the flop count.
set utilization_window {51.0 52.0}
set outline_sizing {8686.2 6320.2 "the release 1.0 netlist"}
set spare_share_window {0.8 1.3}
set slvt_share_limit 28.0
set clock_insertion_limit 300.0
set hold_cell_limits {3600 277 13048}
set logic_power_limits {vence_gmc 24.36}
