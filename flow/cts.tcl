# Clock tree: trunk, leaf trees, SRAM clocks, then repair on the built tree
source flow/views.tcl
read_db $build_dir/place.odb
read_func_constraints
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use [concat $layout_dont_use $slvt_cells]
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M4 and M5, where the tree is routed, and not
# at the platform's default, which is three times as resistive as M5.
set_wire_rc -clock -layers {M4 M5}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins of a net as timing pins, each with its x position
proc net_loads {net_name} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend loads [list [lindex [inst_centre [$iterm getInst]] 0] $pin]
  }
  return $loads
}

# SRAM clocks off the tree. The builder would put them on a branch of their
# own, clocked well ahead of the flops that talk to them. They join the leaf
# nets of their neighbours once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# Trunk of clk: a root buffer under the pin at the middle of the north edge,
# two branch buffers a quarter of the strip to the west and east, and four
# tap buffers at the middle of each quarter, all on one row above the banks.
# Every tap sees the same wire length and cell count from the root, and
# drives the sinks of its own quarter of the strip.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_width [microns [$core dx]]
set trunk_y [expr {[microns [$core yMax]] - $clock_trunk_depth}]
set trunk_cell BUFx12f_ASAP7_75t_L
lassign [port_centre clk] clk_x

set root [insert_buffer -buffer_cell $trunk_cell -net clk -location [list $clk_x $trunk_y] \
  -buffer_name clk_root -net_name clk_root]
set root_net [[[$root findITerm Y] getNet] getName]
set trunk_nets [list $root_net]
set tap_nets {}
set branch_x [dict create west [expr {$core_x0 + $core_width / 4}] east [expr {$core_x0 + 3 * $core_width / 4}]]
foreach side {west east} {
  set x [dict get $branch_x $side]
  set pins {}
  foreach load [net_loads $root_net] {
    lassign $load load_x pin
    if {($side eq "west") == ($load_x < $clk_x)} {
      lappend pins $pin
    }
  }
  set branch [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $trunk_y] \
    -buffer_name clk_$side -net_name clk_$side]
  set branch_net [[[$branch findITerm Y] getNet] getName]
  lappend trunk_nets $branch_net
  foreach half {0 1} {
    set tap_x [expr {$x + ($half ? 1 : -1) * $core_width / 8}]
    set pins {}
    foreach load [net_loads $branch_net] {
      lassign $load load_x pin
      if {($half == 1) == ($load_x >= $x)} {
        lappend pins $pin
      }
    }
    set tap [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $tap_x $trunk_y] \
      -buffer_name clk_${side}_$half -net_name clk_${side}_$half]
    lappend tap_nets [[[$tap findITerm Y] getNet] getName]
  }
}

# cfg_clk gets a root buffer of the same cell under its pin, ahead of the
# test clock mux, so both clocks start alike.
lassign [port_centre cfg_clk] cfg_x
set cfg_root [insert_buffer -buffer_cell $trunk_cell -net cfg_clk -location [list $cfg_x $trunk_y] \
  -buffer_name cfg_clk_root -net_name cfg_clk_root]
lappend trunk_nets [[[$cfg_root findITerm Y] getNet] getName]

puts "Clock trunk: [llength $trunk_nets] nets, [llength $tap_nets] taps"
detailed_placement

# Trunk nets at double width and spacing, and the trunk kept as built. The
# builder then grows the leaves under the four taps and the configuration
# tree behind the test clock mux, and balances the gated branches against
# the rest.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  set_dont_touch [get_nets $net]
}
set_dont_touch [get_cells {clk_root* clk_west* clk_east* cfg_clk_root*}]

# No skew on purpose. On release 1.2's routed layout at 0.8 ns no register
# needed the skew that the tree had given it: every path into and out of
# each register met with that register's skew taken away (make useful-skew).
# Skew spent on setup had cost hold padding on the paths next to it.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -apply_ndr none -useful_skew 0
report_cts -out_file $build_dir/cts_tree.rpt

# SRAM clocks hang two levels above the leaf net that clocks the bank's own
# read gate, each through a buffer beside its pin, so that a bank takes its
# clock about 35 ps (FF) ahead of the registers that drive it. That covers
# most of the macro's 50 ps hold check, which took about 750 hold buffers
# when the banks were clocked with their registers. Setup into the banks
# loses about 55 ps at SS, against at least 129 ps of slack at 0.8 ns on
# release 1.2, and the read paths gain it. A trunk net is never taken.
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return ""
  }
  set parent [$input getNet]
  if {$parent eq "NULL" || [$parent isDoNotTouch]} {
    return ""
  }
  return $parent
}
foreach macro $srams {
  set bank [join [lrange [split [$macro getName] .] 0 end-1] .]
  set gate [$block findInst $bank.u_read_gate.u_icg]
  set net [[$gate findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set parent [tree_parent $net]
    if {$parent eq ""} break
    set net $parent
  }
  set pin [$macro findITerm clk]
  $pin connect $net
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set outward [expr {$pin_x < [microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]] ? -2.0 : 2.0}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$macro getName]/clk] \
    -location [list [expr {$pin_x + $outward}] $pin_y] -buffer_name sram_clock -net_name sram_clock]
  puts "SRAM clock: [$macro getName] behind [$buffer getName] on [$net getName], $level levels above the read gate"
}

# The builder balances the configuration flops through the mux's clk input,
# which is what shift and capture use. In functional mode cfg_clk enters at
# the other input, straight from its root buffer, so buffers are added there
# until it arrives with clk at the slow corner.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}
set mux u_clocks.u_cfg_clock_mux.u_mux
lassign [inst_centre [$block findInst $mux]] mux_x mux_y
set cfg_root_net [get_nets -of_objects [get_pins $mux/A1]]
unset_dont_touch $cfg_root_net
for {set stage 0} {1} {incr stage} {
  estimate_parasitics -placement
  set gap [expr {[clock_arrival $mux/B1 clk slow] - [clock_arrival $mux/A1 cfg_clk slow]}]
  puts [format "cfg_clk behind clk at the mux: %.1f ps" $gap]
  if {$gap < 8.0} break
  if {$stage == 24} {
    error "cfg_clk still $gap ps behind clk after $stage buffers"
  }
  set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $mux/A1] \
    -location [list $mux_x [expr {$mux_y - 1.0}]] -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set_dont_touch [get_cells [$delay getName]]
}
set_dont_touch [get_nets -of_objects [get_pins $mux/A1]]
detailed_placement

source flow/scan_plan.tcl
source flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# The port budgets follow the tree from here on.
set ::clock_tree_built 1
read_func_constraints
estimate_parasitics -placement
source flow/clock_report.tcl
write_clock_report $build_dir/cts_clocks_unrepaired.rpt

report_worst_slack -max
report_worst_slack -min
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/path_levels.tcl
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_clock_report $build_dir/cts_clocks.rpt
write_path_levels slow 40 $build_dir/cts_levels.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} > $build_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/cts_hold.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
