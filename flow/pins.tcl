# Pin placement

source flow/scan_plan.tcl
lassign [dict get $region_span middle] middle_west middle_east
set middle_x [expr {($middle_west + $middle_east) / 2}]

# Scan chains, numbered west to east, each with its pins on the north edge
# above its part of the strip. The configuration domain's chains take the
# slots nearest the middle region, where its registers sit. The domain of
# each chain is kept in the database for the stitch.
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
odb::dbStringProperty_create $block scan_chain_domains $chain_domains
puts "Scan chain domains, west to east: $chain_domains"

# A level whose pins are frozen takes them from its list of places. Any
# other places them by the rule of flow/pin_rule.tcl.
if {$pin_places ne ""} {
  source $pin_places
  foreach pin $release_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
  }
  puts "Pins: [llength $release_pins] placed from $pin_places"
} else {
  source flow/pin_rule.tcl
}
