# Pins by the data flow, by the rule of release 1.1's first placement

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Video in on the west edge and video out on the east edge, in bit order.
# Each group is centred where the reference layout's group stands on its
# edge, scaled to this die's height, in a span as long as the reference
# group's and half a micron more at either end. Left free on its edge, the
# pin placer put video out at the foot of the east edge, where the part has
# it near the top.
source $pin_reference
set reference_height 0.0
foreach pin $release_pins {
  lassign $pin name layer x y width height
  set reference_height [expr {max($reference_height, $y + $height / 2)}]
}
foreach {edge prefix} {left s_axis right m_axis} {
  set positions {}
  foreach pin $release_pins {
    lassign $pin name layer x y
    if {[string match ${prefix}_* $name]} {
      lappend positions $y
    }
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set centre [expr {($low + $high) / 2 * $die_height / $reference_height}]
  set half [expr {($high - $low) / 2 + 0.5}]
  set_io_pin_constraint -region $edge:[expr {$centre - $half}]-[expr {$centre + $half}] -group -order \
    -pin_names [port_names [list ${prefix}_tdata\[*\] ${prefix}_tvalid ${prefix}_tuser ${prefix}_tlast ${prefix}_tready]]
}

# Clocks, resets and test controls centred on the middle region, with the
# write and read channels of the configuration port on either side
set control_west [expr {$middle_x - $control_pin_span}]
set control_east [expr {$middle_x + $control_pin_span}]
set_io_pin_constraint -group -order -region top:$control_west-$control_east \
  -pin_names {clk cfg_clk rst_n s_axil_aresetn scan_en test_mode}
set_io_pin_constraint -group -order -region top:[expr {$middle_x - $config_pin_span}]-$control_west \
  -pin_names [port_names {s_axil_aw* s_axil_w* s_axil_b*}]
set_io_pin_constraint -group -order -region top:$control_east-[expr {$middle_x + $config_pin_span}] \
  -pin_names [port_names {s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_r*}]

# Scan pins above the middle of each chain's slot of the strip
foreach slot $slots {
  lassign $slot distance chain x
  set_io_pin_constraint -group -order -region top:[expr {$x - $scan_pin_span}]-[expr {$x + $scan_pin_span}] \
    -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks
puts "Pins: [llength [get_ports *]] placed by rule"
