# Three-engine derivative, one grade at 1.125 GHz

# Design
set top vence_gmc_e3
set rtl_list rtl/files_e3.f

# The one grade, with the part's functional and test constraints. Synthesis
# is timed and the layout closes at its clocks.
set grades {
  vence_gmc_e3 constraints/vence_gmc_clocks.sdc
}
set synthesis_grade vence_gmc_e3
set layout_grade vence_gmc_e3

set func_sdc constraints/vence_gmc.sdc
set mode_sdc {
  shift   constraints/vence_gmc_shift.sdc
  capture constraints/vence_gmc_capture.sdc
}

# Outline, fixed from the first synthesized netlist (floorplan specification,
# Three-engine derivative): 7,009.0 um2 of cells and 4,915.7 um2 of macros at
# 52% give 22,932 um2 of core, 5:1, so the core is 67.5 um high (sqrt(A / 5)
# to two rows) and 339.552 um wide (A / height to 0.432 um), and the die adds
# the part's 2.16 um margin on each side.
set die_width 343.872
set die_height 71.82
set core_margin 2.16
set starting_utilization 52.0
set outline_aspect 5.0

# Banks, as in the part
set bank_height 42.0
set table_bank_width 16.72
set stats_bank_width 8.36

# Regions from west to east in the order of the data flow: the part's with
# one lane fewer, the middle between lanes 1 and 2 under the configuration
# pins
set lanes {0 1 2}
set regions [list \
  west   {u_ingress u_cordic u_dispatch} 0 \
  lane0  {u_lane[0]} [expr {2 * $table_bank_width}] \
  lane1  {u_lane[1]} [expr {2 * $table_bank_width}] \
  middle {u_control u_regs u_clocks} 0 \
  lane2  {u_lane[2]} [expr {2 * $table_bank_width}] \
  stats  {u_stats} [expr {2 * $stats_bank_width}] \
  east   {u_merge u_egress} 0]
set east_min_width 6.5

# Macros: each lane between its own two banks, even bank on the west side
# (mirrored), odd bank on the east side; the statistics banks facing each
# other
set macro_places {
  u_lane[0].u_bank_even.u_macro lane0 west
  u_lane[0].u_bank_odd.u_macro  lane0 east
  u_lane[1].u_bank_even.u_macro lane1 west
  u_lane[1].u_bank_odd.u_macro  lane1 east
  u_lane[2].u_bank_even.u_macro lane2 west
  u_lane[2].u_bank_odd.u_macro  lane2 east
  u_stats.u_bank[0].u_macro     stats west
  u_stats.u_bank[1].u_macro     stats east
}

set fence_units {west {u_ingress u_cordic u_dispatch} east {u_merge u_egress}}

# Pins by rule (flow/pin_rule.tcl). Every port keeps the edge of the part's
# pins (the reference) and, the scan pins aside, its order along that edge,
# and the video groups keep their share of their edges. Half-widths in um of
# the north spans: clocks, resets and test controls, and the configuration
# port on either side of them, centred on the middle region, and each
# chain's scan pins centred on its slot.
set pin_places {}
set pin_reference flow/release_pins.tcl
set control_pin_span 3.0
set config_pin_span 24.0
set scan_pin_span 1.5

# Spare clusters by region, as in the part, with y given from the banks'
# top and the core's top. The channel clusters stand where the part's do;
# above the banks one row of clusters sits below the clock trunk's row and
# one above it, both inside the core.
set lane_spares {
  0.40 {$bank_top - 32} 0.60 {$bank_top - 32} 0.40 {$bank_top - 12} 0.60 {$bank_top - 12}
  0.12 {$bank_top + 6} 0.88 {$bank_top + 6} 0.12 {$core_top - 7} 0.88 {$core_top - 7}
}
set spare_places [dict create \
  west   {0.5 {$bank_top - 32} 0.5 {$bank_top - 14} 0.5 {$bank_top + 6} 0.5 {$core_top - 7}} \
  lane0  $lane_spares \
  lane1  $lane_spares \
  middle {0.3 {$bank_top - 24} 0.7 {$bank_top - 24} 0.3 {$bank_top + 6} 0.7 {$bank_top + 6}} \
  lane2  $lane_spares \
  stats  {0.5 {$bank_top - 29} 0.5 {$bank_top - 9} 0.2 {$bank_top + 6} 0.8 {$bank_top + 6}} \
  east   {0.5 {$bank_top - 24} 0.5 {$bank_top + 6}}]

set clock_trunk_depth 14.0

# Supply straps, as in the part
set supply_straps {
  M5 0.12  0.072 5.4  0.3
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.544 21.6 2.16
  M8 1.6   1.6   10.8 1.6
  M9 1.6   1.6   21.6 4.32
}

# Scan: the part's 16 chains, as the ports have
set scan_chain_count 16

# Targets of the own checks. The hold-cell limits are release 1.3's for its
# 13,048 flops, scaled by the derivative's flop count.
set utilization_window {51.0 52.0}
set outline_sizing {}
set spare_share_window {0.8 1.3}
set slvt_share_limit 28.0
set clock_insertion_limit 300.0
set hold_cell_limits {3600 277 13048}
set logic_power_limits {}
