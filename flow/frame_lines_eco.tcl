# Metal-only ECO of release 1.0: a write to FRAME_LINES makes the next frame a scene cut
#
# The change is made from the spare cells of the release layout. No cell is added, removed or
# moved: only spare pins are connected to the logic, and the changed nets are routed again.
source flow/views.tcl
read_db $::env(RELEASE_DIR)/final.odb
set ::clock_tree_built 1
read_constraints constraints/vence_gmc.sdc
source flow/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set record {}
set changed_nets {}
define_process_corner -ext_model_index 0 X

proc note {line} {
  global record
  lappend record $line
  puts $line
}

proc mark_changed {net} {
  global changed_nets
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

# Instance of one register by its RTL name; synthesis keeps register names and polarity, so
# the flop's QN is the complement of the RTL signal
proc register {name} {
  global block
  set prefix [string map {[ \\[ ] \\]} $name]\$
  set found {}
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances found"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets within `depth` cells of a net, stopping at flops
proc fanin_nets {net depth} {
  set nets [list [$net getName]]
  if {$depth == 0} {
    return $nets
  }
  set inst [driver $net]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
    return $nets
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[fanin_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

# Timing of the release layout, for the record
proc extract_for_timing {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}
extract_for_timing release
note [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Logic that the change reads
#
# The register file's decode of a write to FRAME_LINES is the net, within two cells of the D
# pin of every FRAME_LINES flop, that feeds no other register's load logic there. Its inverted
# copy is found with it.
set line_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_regs.frame_lines\\\[*} $name]} {
    lappend line_flops $inst
  } elseif {[regexp {^u_regs\.(focus|strength_init|diff_gate|cut_level|excess_shift)\\\[} $name]} {
    lappend other_flops $inst
  }
}
if {[llength $line_flops] != 12 || [llength $other_flops] == 0} {
  error "FRAME_LINES register: [llength $line_flops] flops found, [llength $other_flops] others"
}
set common {}
foreach inst $line_flops {
  set nets [fanin_nets [pin_net $inst D] 2]
  if {$common eq {}} {
    set common $nets
  } else {
    set kept {}
    foreach net $common {
      if {$net in $nets} {
        lappend kept $net
      }
    }
    set common $kept
  }
}
set others {}
foreach inst $other_flops {
  lappend others {*}[fanin_nets [pin_net $inst D] 2]
}
set candidates {}
foreach net $common {
  if {$net ni $others} {
    lappend candidates $net
  }
}
set write_decode {}
foreach name $candidates {
  set net [$block findNet $name]
  set master [[driver $net] getMaster]
  if {![string match INV* [$master getName]]} {
    lappend write_decode $net
  }
}
if {[llength $candidates] != 2 || [llength $write_decode] != 1} {
  error "FRAME_LINES write decode: candidates $candidates"
}
set write_decode [lindex $write_decode 0]
note "read   FRAME_LINES write decode: net [$write_decode getName] ([[driver $write_decode] getName])"

set reset_flop [register {u_clocks.cfg_reset_q[1]}]
set admit_flop [register u_ingress.admit]
set started_flop [register u_control.frame_started]
set valid_flop [register u_stats.prev_valid]
set cfg_reset_n [pin_net $reset_flop QN]
set admit_n [pin_net $admit_flop QN]
set started_n [pin_net $started_flop QN]
set valid_next [pin_net $valid_flop D]
foreach {what net} [list "configuration reset, inverted" $cfg_reset_n "admit, inverted" $admit_n \
    "frame started, inverted" $started_n "previous-frame-valid, next state" $valid_next] {
  note "read   $what: net [$net getName]"
}

# Spare cells
#
# A spare is free while every input is on its cluster's tie net and no output is connected.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_([a-z0-9]+)_[01]$} $name -> cluster cell]} continue
  if {$cell eq "tielox1"} continue
  set tie [$block findNet ${cluster}_tie]
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne $tie} {
      set free 0
    }
  }
  if {$free} {
    lappend spares $inst
  }
}
note "spares free before the change: [llength $spares]"

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free spare of a kind nearest the middle of the instances that it will connect to
proc take_spare {kind near} {
  global spares
  set x 0
  set y 0
  foreach inst $near {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx / double([llength $near])}]
    set y [expr {$y + $cy / double([llength $near])}]
  }
  set best NULL
  set best_distance 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $kind} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind"
  }
  set spares [lsearch -all -inline -not -exact $spares $best]
  return $best
}

# Moves an input pin of a spare from its tie net to a net. Spare gates and tie nets are
# marked dont-touch against the repair steps, so the mark is lifted for the edit.
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  mark_changed $old
  set inst_mark [$inst isDoNotTouch]
  set net_mark [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch $net_mark
  $inst setDoNotTouch $inst_mark
  mark_changed $net
}

proc new_net {name inst pin} {
  global block
  set net [odb::dbNet_create $block $name]
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $inst_mark
  mark_changed $net
  return $net
}

proc use_spare {kind function near inputs output_name} {
  set inst [take_spare $kind $near]
  foreach {pin net} $inputs {
    connect_input $inst $pin $net
  }
  set output [expr {[string match SDF* $kind] ? "QN" : "Y"}]
  set net [new_net $output_name $inst $output]
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  note [format "spare  %-16s %-28s %-20s %-44s x %7.2f y %6.2f" $cluster [$inst getName] $kind $function \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  return [list $inst $net]
}

set suffix _ASAP7_75t_L
set decode_cell [driver $write_decode]

# Lines-written flag, next to the register file and the frame sequencing
lassign [use_spare SDFHx1$suffix "lines_write_seen <= write decode" [list $decode_cell] \
  [list D $write_decode] eco_lines_write_seen_n] seen_flop seen_n
lassign [use_spare NOR2x2$suffix "write landed = seen & ~decode" [list $seen_flop $decode_cell] \
  [list A $seen_n B $write_decode] eco_lines_write_landed] landed_gate landed
lassign [use_spare INVx4$suffix "frame started" [list $started_flop] \
  [list A $started_n] eco_frame_started] started_gate started
# The admit flop sits at the west end, far from the frame sequencing. Its own output would
# drive that wire too slowly (0.336 ns of slew at SS against the 0.32 ns limit, in a first
# trial), so a spare buffer beside the flop drives it.
lassign [use_spare BUFx4$suffix "admit, inverted, to the middle" [list $admit_flop] \
  [list A $admit_n] eco_admit_n] admit_buffer admit_n_far
lassign [use_spare NOR2x2$suffix "first admit = admit & ~started" [list $started_gate $admit_buffer $started_flop] \
  [list A $admit_n_far B $started] eco_frame_first] first_gate first
lassign [use_spare SDFHx1$suffix "lines_written <= next" [list $first_gate $reset_flop] \
  {} eco_lines_written_n] written_flop written_n
lassign [use_spare NOR2x2$suffix "kept = written & ~first admit" [list $written_flop $first_gate] \
  [list A $written_n B $first] eco_lines_kept] kept_gate kept
lassign [use_spare NOR2x2$suffix "~(landed | kept)" [list $kept_gate $landed_gate] \
  [list A $landed B $kept] eco_lines_idle] idle_gate idle
# The reset flop is clocked by cfg_clk, whose edge the top may deliver up to 28.6 ps early
# (the skew budget of release 1.0). Two spare buffers keep this new path between the
# clocks from lowering that budget.
lassign [use_spare BUFx4$suffix "configuration reset delay 1" [list $reset_flop $idle_gate] \
  [list A $cfg_reset_n] eco_cfg_reset_n_1] reset_buffer reset_delayed
lassign [use_spare BUFx4$suffix "configuration reset delay 2" [list $reset_buffer $idle_gate] \
  [list A $reset_delayed] eco_cfg_reset_n_2] reset_buffer_2 reset_delayed_2
lassign [use_spare NAND2x2$suffix "next = cfg reset | landed | kept" [list $idle_gate $reset_buffer_2 $written_flop] \
  [list A $reset_delayed_2 B $idle] eco_lines_written_next] next_gate written_next
connect_input $written_flop D $written_next
lassign [use_spare INVx4$suffix "~first admit" [list $first_gate] \
  [list A $first] eco_frame_first_n] first_inverter first_n
lassign [use_spare NOR2x2$suffix "predecessor lost = first & written" [list $first_inverter $written_flop $valid_flop] \
  [list A $first_n B $written_n] eco_predecessor_lost] lost_gate lost

# Previous-frame-valid: the old next state, cleared when the predecessor is lost
lassign [use_spare INVx4$suffix "~previous-frame-valid next" [list $valid_flop] \
  [list A $valid_next] eco_prev_valid_next_n] valid_inverter valid_next_n
lassign [use_spare NOR2x2$suffix "next & ~predecessor lost" [list $valid_inverter $valid_flop $lost_gate] \
  [list A $valid_next_n B $lost] eco_prev_valid_next] valid_gate valid_next_new
set iterm [$valid_flop findITerm D]
$iterm disconnect
$iterm connect $valid_next_new
mark_changed $valid_next
note "rewire [$valid_flop getName]/D from [$valid_next getName] to [$valid_next_new getName]"

# Incremental routing of the changed nets
#
# Every changed net loses its wires and is routed again, the tie nets too, since their
# pins moved. Nothing else is touched.
global_route -start_incremental
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/frame_lines_eco_drc.rpt -verbose 1

foreach net [lsort [lmap net $changed_nets { $net getName }]] {
  note "net    $net"
}
note "nets changed: [llength $changed_nets]"

# Timing on extracted wires
extract_for_timing frame_lines_eco
note [format "after:  worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set eco_pins {}
foreach inst [list $seen_flop $written_flop $valid_flop] {
  lappend eco_pins [get_pins [$inst getName]/D]
}
report_checks -path_delay max -corner slow -to $eco_pins -group_path_count 3 > $build_dir/frame_lines_eco_setup.rpt
report_checks -path_delay min -corner fast -to $eco_pins -group_path_count 3 > $build_dir/frame_lines_eco_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} > $build_dir/frame_lines_eco_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/frame_lines_eco_electrical.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/frame_lines_eco_hold_worst.rpt

set file [open $build_dir/frame_lines_eco.txt w]
puts $file [join $record \n]
close $file

check_placement -verbose
drt::check_drc -output_file $build_dir/final_drc.rpt
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
