# Placed layout and flow settings against the floorplan and scan plan of
# the level: LEVEL=vence_gmc BUILD_DIR=build/vence_gmc openroad -exit
# scripts/check_floorplan.tcl. Every check prints PASS or FAIL; any failure,
# or a check that can't run, ends with exit status 1.

set failures 0
proc verdict {ok item {detail ""}} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

if {[catch {
  source flow/platform.tcl
  source flow/level.tcl
  set build_dir $::env(BUILD_DIR)
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $build_dir/place.def
  read_sdc [dict get $grades $layout_grade]
  read_sdc $func_sdc
} message]} {
  puts "FAIL  inputs                       $message"
  exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} {
  ord::dbu_to_microns $value
}
set die [$block getDieArea]
set core [$block getCoreArea]
set layout_width [microns [$die xMax]]
set layout_height [microns [$die yMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline: the level's aspect, long edges north and south, and the die of the
# level's settings
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $outline_aspect) < 0.1}] "outline [format %g $outline_aspect]:1" \
  [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
set fixed_die [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [ord::microns_to_dbu $die_width] \
  && [$die yMax] == [ord::microns_to_dbu $die_height]}]
verdict $fixed_die "die $die_width x $die_height um" \
  [format "die %.3f x %.3f um, %.0f um2" $layout_width $layout_height [expr {$layout_width * $layout_height}]]

# Starting utilization: the synthesized cells and the macros over the core
set synth_area 0.0
set macro_total 0.0
set netlist [open $build_dir/synth.v]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s+(\S+_ASAP7_75t_[A-Z]+|fakeram\S*)\s+\S+\s+\($} $line -> cell]} {
    set master [$db findMaster $cell]
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_total [expr {$macro_total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $netlist
# The outline is fixed, so the netlist being built must fill the core within
# the level's window at one decimal. Where the settings name the netlist that
# sized the outline, its utilization is reported beside it.
set start [expr {100.0 * $synth_area / $core_area}]
set start_rounded [expr {round($start * 10.0) / 10.0}]
lassign $utilization_window lowest highest
set detail [format "%.1f%% (%.1f um2 of cells and macros)" $start $synth_area]
if {[llength $outline_sizing]} {
  lassign $outline_sizing sizing_cells sizing_macros sizing_netlist
  append detail [format "; the outline was sized at %.1f%% on %s" \
    [expr {100.0 * ($sizing_cells + $sizing_macros) / $core_area}] $sizing_netlist]
}
verdict [expr {$start_rounded >= $lowest && $start_rounded <= $highest}] \
  "starting utilization [format %g $starting_utilization]%" $detail

# Macros: banks upright on the south edge in the order of the level's
# settings from west to east, a bank on the west side of its region mirrored
# (pins east), one on the east side unmirrored (pins west)
set south [$core yMin]
set previous_x -1
set names {}
foreach {name region side} $macro_places {
  lappend names [string map {[ \\[ ] \\]} $name] [dict get {west MY east R0} $side]
}
set macro_boxes {}
foreach {name orientation} $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "macro [string map {\\ {}} $name]" "missing"
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes $box
  set ok [expr {[$inst getOrient] eq $orientation && [$box yMin] == $south && [$box xMin] > $previous_x && [$inst isFixed]}]
  verdict $ok "macro [string map {\\ {}} $name]" \
    [format "%s at (%.3f, %.3f)" [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  set previous_x [$box xMin]
}
set unplanned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $names [$inst getName]] < 0} {
    lappend unplanned [string map {\\ {}} [$inst getName]]
  }
}
verdict [expr {[llength $unplanned] == 0}] "macros of the level" \
  [expr {[llength $unplanned] ? "not in the settings: [join [lrange $unplanned 0 3] {, }]" : "[expr {[llength $names] / 2}] banks"}]

# Regions west to east as the banks bound them: a region with banks spans
# them, and one without spans the gap between its neighbours' banks, or
# reaches the die's edge at either end
set bank_spans [dict create]
foreach {name region side} $macro_places {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  if {[dict exists $bank_spans $region]} {
    lassign [dict get $bank_spans $region] west east
    dict set bank_spans $region [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
  } else {
    dict set bank_spans $region [list [$box xMin] [$box xMax]]
  }
}
set region_names [lmap {name units banks} $regions {set name}]
set region_spans [dict create]
foreach name $region_names {
  if {[dict exists $bank_spans $name]} {
    dict set region_spans $name [dict get $bank_spans $name]
    continue
  }
  set index [lsearch -exact $region_names $name]
  set west [$die xMin]
  foreach other [lreverse [lrange $region_names 0 $index-1]] {
    if {[dict exists $bank_spans $other]} {
      set west [lindex [dict get $bank_spans $other] 1]
      break
    }
  }
  set east [$die xMax]
  foreach other [lrange $region_names $index+1 end] {
    if {[dict exists $bank_spans $other]} {
      set east [lindex [dict get $bank_spans $other] 0]
      break
    }
  }
  dict set region_spans $name [list $west $east]
}

# Keep-outs: no cell within the rows cut around each macro
set halo [ord::microns_to_dbu 1.08]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo && \
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "macro keep-outs 1.08 um" "$intruders cells inside"

# Units of the fenced regions inside their fences
dict for {name units} $fence_units {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    verdict 0 "$name fence" "missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {$unit ni $units} continue
    incr members
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  verdict [expr {$members > 0 && $outside == 0}] "$name fence" \
    [format "%s in x %.1f to %.1f, %d cells, %d outside" $units [microns [$box xMin]] [microns [$box xMax]] $members $outside]
}

# Pin sides
proc pin_centre {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
lassign [dict get $region_spans middle] middle_west middle_east
set middle_x [expr {($middle_west + $middle_east) / 2}]
set wrong {}
set layers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  lassign [pin_centre $port] x y layer
  dict set layers $layer 1
  if {[string match s_axis_* $name]} {
    set ok [expr {$x <= 0 + 100}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {$x >= [$die xMax] - 100}]
  } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
    set ok [expr {$y >= [$die yMax] - 100}]
  } else {
    # configuration, clocks, resets and test controls: north, within a sixth
    # of the die's width of the middle region's centre
    set ok [expr {$y >= [$die yMax] - 100 && abs($x - $middle_x) < [$die xMax] / 6}]
  }
  if {!$ok} {
    lappend wrong $name
  }
}
verdict [expr {[llength $wrong] == 0}] "pin sides" [expr {[llength $wrong] ? "wrong: [lrange $wrong 0 5]" : "video west and east, the rest north"}]

# Pin order: every port but the scan pins on the same edge as in the
# reference layout of the level's settings and in the same order along it,
# and the scan pins in chain order from west to east
proc edge_order {pins} {
  set edges [dict create]
  foreach pin [lsort -real -index 2 $pins] {
    lassign $pin name edge position
    if {![string match scan_* $name]} {
      dict lappend edges $edge $name
    }
  }
  return $edges
}
source $pin_reference
set reference_pins {}
foreach pin $release_pins {
  lassign $pin name layer x y width height
  if {$width > $height} {
    lappend reference_pins [list $name [expr {$x - $width / 2 <= 0 ? "west" : "east"}] $y]
  } else {
    lappend reference_pins [list $name [expr {$y - $height / 2 <= 0 ? "south" : "north"}] $x]
  }
}
set layout_pins {}
set scan_x [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  lassign [pin_centre $port] x y
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge north
  }
  lappend layout_pins [list [$port getName] $edge [expr {$edge in {west east} ? $y : $x}]]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> kind chain]} {
    dict set scan_x $kind $chain $x
  }
}
set reference_edges [edge_order $reference_pins]
set layout_edges [edge_order $layout_pins]
set order_errors {}
foreach edge [lsort -unique [concat [dict keys $reference_edges] [dict keys $layout_edges]]] {
  set expected [expr {[dict exists $reference_edges $edge] ? [dict get $reference_edges $edge] : {}}]
  set found [expr {[dict exists $layout_edges $edge] ? [dict get $layout_edges $edge] : {}}]
  if {$found ne $expected} {
    set index 0
    while {[lindex $found $index] eq [lindex $expected $index]} {
      incr index
    }
    lappend order_errors "$edge edge: [lindex $found $index] where the reference has [lindex $expected $index]"
  }
}
foreach kind {in out} {
  for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
    if {![dict exists $scan_x $kind $chain] || ![dict exists $scan_x $kind [expr {$chain - 1}]]} {
      lappend order_errors "scan_$kind\[$chain\] or the one before it is missing"
    } elseif {[dict get $scan_x $kind $chain] <= [dict get $scan_x $kind [expr {$chain - 1}]]} {
      lappend order_errors "scan_$kind\[$chain\] is not east of scan_$kind\[[expr {$chain - 1}]\]"
    }
  }
}
verdict [expr {[llength $order_errors] == 0}] "pin order" [expr {[llength $order_errors] ? [lindex $order_errors 0] \
  : "as $pin_reference on every edge, scan pins west to east by chain"}]

# Pin spread: the pins of the west and east edges centred at the same share
# of their edge as the reference's, within 2% of the edge
proc edge_centre {pins edge} {
  set positions {}
  foreach pin $pins {
    if {[lindex $pin 1] eq $edge} {
      lappend positions [lindex $pin 2]
    }
  }
  if {![llength $positions]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2.0}
}
set reference_height 0.0
foreach pin $release_pins {
  lassign $pin name layer x y width height
  set reference_height [expr {max($reference_height, $y + $height / 2)}]
}
set spread {}
set spread_ok 1
foreach edge {west east} {
  set reference_centre [edge_centre $reference_pins $edge]
  set layout_centre [edge_centre $layout_pins $edge]
  if {$reference_centre eq "" || $layout_centre eq ""} {
    set spread_ok 0
    lappend spread "$edge edge without pins"
    continue
  }
  set reference_share [expr {$reference_centre / $reference_height}]
  set layout_share [expr {$layout_centre / [$die yMax]}]
  if {abs($layout_share - $reference_share) > 0.02} {
    set spread_ok 0
  }
  lappend spread [format "%s at %.1f%% of the edge (reference %.1f%%)" $edge [expr {100 * $layout_share}] \
    [expr {100 * $reference_share}]]
}
verdict $spread_ok "pin spread" [join $spread ", "]
verdict [expr {[lsort [dict keys $layers]] eq {M4 M5}}] "signal pins on M4 and M5" [lsort [dict keys $layers]]

# Supply pins on M8 and M9
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[lsort [dict keys $supply_layers]] eq {M8 M9}}] "supply pins on M8 and M9" [lsort [dict keys $supply_layers]]

# Routing layers of the flow: signals up to M7
set settings [open flow/place.tcl]
set text [read $settings]
close $settings
set ok [regexp -line {^set_routing_layers -signal M2-M7 -clock M4-M7} $text]
verdict $ok "routing layers M2 to M7" [lindex [regexp -inline -line {^set_routing_layers.*} $text] 0]

# Scan chains: trace each from scan_in to scan_out through SI and QN
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    verdict 0 "scan replacement" "[$inst getName] is $master"
  }
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set config {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set config [[sta::sta_to_db_inst $cell] getName] 1
}

# Buffer or inverter, by the Liberty function of the cell
proc buffering {inst} {
  set cell [get_lib_cells */[[$inst getMaster] getName]]
  if {[get_property [lindex $cell 0] is_buffer]} {
    return buffer
  } elseif {[get_property [lindex $cell 0] is_inverter]} {
    return inverter
  }
  return ""
}

# Through buffers and inverters to the first pins that are neither, each
# with the number of inversions on the way
proc loads_past_buffers {net {inversions 0}} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set kind [buffering $inst]
    if {$kind eq "buffer"} {
      lappend loads {*}[loads_past_buffers [[$inst findITerm Y] getNet] $inversions]
    } elseif {$kind eq "inverter"} {
      lappend loads {*}[loads_past_buffers [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } else {
      lappend loads [list $pin $inversions]
    }
  }
  foreach port [$net getBTerms] {
    lappend loads [list $port $inversions]
  }
  return $loads
}
proc driver_past_buffers {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {[buffering $inst] ne ""} {
        return [driver_past_buffers [[$inst findITerm A] getNet]]
      }
      return $pin
    }
  }
  return NULL
}

set lengths {}
set chain_errors {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set domains {}
  set end ""
  set west 1e12
  set east -1e12
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads_past_buffers $net] {
      set load [lindex $load 0]
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set end $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend chain_errors "chain $chain forks"
      }
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_errors "chain $chain meets $name twice or off the list"
      break
    }
    dict set scan_flops $name 1
    dict set domains [expr {[dict exists $config $name] ? "cfg" : "clk"}] 1
    set box [$flop getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$end eq ""} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_errors "chain $chain mixes clock domains"
  }
  set source [driver_past_buffers [[$last findITerm D] getNet]]
  if {$source ne "NULL" && [string match *dbBTerm $source]} {
    lappend chain_errors "chain $chain ends on [$last getName], the first stage behind [$source getName]"
  }

  # The chain's pins above its own flops, within 10 um
  set reach [ord::microns_to_dbu 10]
  foreach pin [list $port [$block findBTerm "scan_out\[$chain\]"]] {
    lassign [pin_centre $pin] pin_x
    if {$pin_x < $west - $reach || $pin_x > $east + $reach} {
      lappend chain_errors [format "chain %d pin %s at x %.1f, flops from %.1f to %.1f" \
        $chain [$pin getName] [microns $pin_x] [microns $west] [microns $east]]
    }
  }
  lappend lengths $length
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
verdict [expr {[llength $chain_errors] == 0}] "$scan_chain_count chains, scan_in to scan_out" [expr {[llength $chain_errors] ? [lindex $chain_errors 0] : "lengths $lengths"}]
verdict [expr {$unstitched == 0}] "every flop on a chain" "[dict size $scan_flops] scan flops, $unstitched off the chains"

# scan_en reaches every scan enable, through buffers and pairs of inverters
set enables 0
set inverted 0
foreach load [loads_past_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load pin inversions
  if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] eq "SE" && [string match SDFH* [[[$pin getInst] getMaster] getName]]
      && ![string match spare_* [[$pin getInst] getName]]} {
    incr enables
    if {$inversions % 2} {
      incr inverted
    }
  }
}
verdict [expr {$enables == [dict size $scan_flops] && $inverted == 0}] "scan_en buffer tree" \
  "$enables of [dict size $scan_flops] scan enables, $inverted inverted"

# Spare cells: clusters of 13 cells (two each of NAND2, NOR2, inverter,
# buffer, AO22 and scan flop, and a tie cell) in every region, placed FIRM,
# inputs on the cluster's tie cell, flops on clk, outside every keep-out and
# obstruction, about 1% of the synthesized cell area
set spare_kinds {NAND2x2 2 NOR2x2 2 INVx4 2 BUFx4 2 AO22x2 2 SDFHx1 2 TIELOx1 1}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set spare_errors {}
set spare_area 0.0
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M1 M2 M3 M4}} {
    lappend obstructions $box
  }
}
set clock_port [$block findBTerm clk]
dict for {cluster members} $clusters {
  set kinds {}
  set first [[lindex $members 0] getBBox]
  set tie_net NULL
  foreach inst $members {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  foreach inst $members {
    set master [[$inst getMaster] getName]
    regexp {^([A-Z0-9a-z]+)_ASAP7} $master -> kind
    dict incr kinds $kind
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend spare_errors "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {abs([$box xMin] - [$first xMin]) > [ord::microns_to_dbu 5] || abs([$box yMin] - [$first yMin]) > [ord::microns_to_dbu 1]} {
      lappend spare_errors "[$inst getName] apart from its cluster"
    }
    foreach macro $macro_boxes {
      if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo && \
          [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
        lappend spare_errors "[$inst getName] in a macro keep-out"
      }
    }
    foreach obstruction $obstructions {
      if {[$box xMax] > [$obstruction xMin] && [$box xMin] < [$obstruction xMax] && \
          [$box yMax] > [$obstruction yMin] && [$box yMin] < [$obstruction yMax]} {
        lappend spare_errors "[$inst getName] under an obstruction"
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        if {$net eq "NULL" || [driver_past_buffers $net] ne $clock_port} {
          lappend spare_errors "[$inst getName]/CLK not on clk"
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        lappend spare_errors "[$inst getName]/[[$iterm getMTerm] getName] not tied"
      }
    }
  }
  foreach {kind count} $spare_kinds {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
      lappend spare_errors "$cluster lacks $kind"
    }
  }
}
verdict [expr {[llength $spare_errors] == 0 && [dict size $clusters] > 0}] "spare cells in place" \
  [expr {[llength $spare_errors] ? "[llength $spare_errors] faults, first: [lindex $spare_errors 0]" : "[dict size $clusters] clusters, FIRM, inputs tied, flops on clk"}]

# Every region of the level holds a cluster
set empty {}
dict for {region span} $region_spans {
  lassign $span west east
  set found 0
  dict for {cluster members} $clusters {
    set box [[lindex $members 0] getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      incr found
    }
  }
  if {$found == 0} {
    lappend empty $region
  }
}
verdict [expr {[llength $empty] == 0}] "spare cells in every region" [expr {[llength $empty] ? "none in $empty" : [join $region_names {, }]}]
set spare_share [expr {100.0 * $spare_area / ($synth_area - $macro_total)}]
lassign $spare_share_window lowest highest
verdict [expr {$spare_share >= $lowest && $spare_share <= $highest}] "spare cells about 1% of area" [format "%.1f um2, %.2f%% of the synthesized cells" $spare_area $spare_share]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
