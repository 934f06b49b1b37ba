# Pin placement

source flow/scan_plan.tcl

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Video in on the west edge, video out on the east edge
set_io_pin_constraint -region left:* -group -order \
  -pin_names [port_names {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}]
set_io_pin_constraint -region right:* -group -order \
  -pin_names [port_names {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tready}]

# Configuration, clocks, resets and test controls, centred on the middle
# region
lassign [dict get $region_span middle] middle_west middle_east
set middle_x [expr {($middle_west + $middle_east) / 2}]
set_io_pin_constraint -group -order \
  -region top:[expr {$middle_x - 3}]-[expr {$middle_x + 3}] \
  -pin_names {clk cfg_clk rst_n s_axil_aresetn scan_en test_mode}
set_io_pin_constraint -group -order \
  -region top:[expr {$middle_x - 24}]-[expr {$middle_x - 3}] \
  -pin_names [port_names {s_axil_aw* s_axil_w* s_axil_b*}]
set_io_pin_constraint -group -order \
  -region top:[expr {$middle_x + 3}]-[expr {$middle_x + 24}] \
  -pin_names [port_names {s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_r*}]

# Scan chains, numbered west to east. Their pins start spread evenly along
# the north edge and move above their own flops when the chains are stitched
# after placement. The configuration domain's chains take the slots nearest
# the middle region, where its registers sit. The domain of each chain is
# kept in the database for the stitch.
set chain_split [scan_chain_split [scan_flops_by_domain]]
set slot_width [expr {$core_width / $scan_chain_count}]
set slots {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $slot_width}]
  lappend slots [list [expr {abs($x - $middle_x)}] $chain $x]
}
set chain_domains [lrepeat $scan_chain_count clk]
foreach slot [lrange [lsort -real -index 0 $slots] 0 [dict get $chain_split cfg]-1] {
  lset chain_domains [lindex $slot 1] cfg
}
foreach slot $slots {
  lassign $slot distance chain x
  set_io_pin_constraint -group -order -region top:[expr {$x - 1.5}]-[expr {$x + 1.5}] \
    -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
odb::dbStringProperty_create $block scan_chain_domains $chain_domains
puts "Scan chain domains, west to east: $chain_domains"

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
