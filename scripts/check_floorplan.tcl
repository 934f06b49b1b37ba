# Placed layout and flow settings against the floorplan and scan plan:
# BUILD_DIR=build/vence_gmc openroad -exit scripts/check_floorplan.tcl
# Every check prints PASS or FAIL; any failure, or a check that can't run,
# ends with exit status 1.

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
  set build_dir $::env(BUILD_DIR)
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $build_dir/place.def
  read_sdc constraints/vence_gmc_fast_clocks.sdc
  read_sdc constraints/vence_gmc.sdc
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
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline: 5:1, long edges north and south, and the die fixed at RTL freeze
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 5.0) < 0.1}] "outline 5:1" [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
set fixed_die [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [ord::microns_to_dbu 383.184] && [$die yMax] == [ord::microns_to_dbu 80.46]}]
verdict $fixed_die "die 383.184 x 80.46 um" [format "die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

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
# The outline is fixed, so the netlist being built must fill the core to
# 52.0% or less at one decimal. The 52% at which the outline was sized on
# the release 1.0 netlist (8,686.2 um2 of cells and 6,320.2 um2 of macros)
# is reported beside it.
set sizing [expr {100.0 * (8686.2 + 6320.2) / $core_area}]
set start [expr {100.0 * $synth_area / $core_area}]
set start_rounded [expr {round($start * 10.0) / 10.0}]
verdict [expr {$start_rounded >= 51.0 && $start_rounded <= 52.0}] "starting utilization 52%" \
  [format "%.1f%% (%.1f um2 of cells and macros); the outline was sized at %.1f%% on the release 1.0 netlist" \
  $start $synth_area $sizing]

# Macros: table banks upright on the south edge in lane order, even bank
# mirrored (pins east), odd bank unmirrored (pins west); the statistics banks
# face each other east of the lanes.
set south [$core yMin]
set previous_x -1
set names {}
foreach lane {0 1 2 3} {
  lappend names "u_lane\\\[$lane\\\].u_bank_even.u_macro" MY "u_lane\\\[$lane\\\].u_bank_odd.u_macro" R0
}
lappend names {u_stats.u_bank\[0\].u_macro} MY {u_stats.u_bank\[1\].u_macro} R0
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

# Units at the two ends inside their fences
set fences {west {u_ingress u_cordic u_dispatch} east {u_merge u_egress}}
dict for {name units} $fences {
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
set middle_x [expr {[$die xMax] / 2}]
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
    # configuration, clocks, resets and test controls: north, in the middle third
    set ok [expr {$y >= [$die yMax] - 100 && abs($x - $middle_x) < [$die xMax] / 6}]
  }
  if {!$ok} {
    lappend wrong $name
  }
}
verdict [expr {[llength $wrong] == 0}] "pin sides" [expr {[llength $wrong] ? "wrong: [lrange $wrong 0 5]" : "video west and east, the rest north"}]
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
for {set chain 0} {$chain < 16} {incr chain} {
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
verdict [expr {[llength $chain_errors] == 0}] "16 chains, scan_in to scan_out" [expr {[llength $chain_errors] ? [lindex $chain_errors 0] : "lengths $lengths"}]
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

# Every region holds a cluster: west of the first bank, in each lane
# between its banks, in the middle between lanes 1 and 2, between the
# statistics banks, and east of them
proc bank_box {name} {
  global block
  [$block findInst $name] getBBox
}
set lane_box {}
foreach lane {0 1 2 3} {
  lappend lane_box [list [[bank_box "u_lane\\\[$lane\\\].u_bank_even.u_macro"] xMin] [[bank_box "u_lane\\\[$lane\\\].u_bank_odd.u_macro"] xMax]]
}
set stats_west [[bank_box {u_stats.u_bank\[0\].u_macro}] xMin]
set stats_east [[bank_box {u_stats.u_bank\[1\].u_macro}] xMax]
set spans [dict create \
  west   [list [$die xMin] [lindex $lane_box 0 0]] \
  lane0  [lindex $lane_box 0] \
  lane1  [lindex $lane_box 1] \
  middle [list [lindex $lane_box 1 1] [lindex $lane_box 2 0]] \
  lane2  [lindex $lane_box 2] \
  lane3  [lindex $lane_box 3] \
  stats  [list $stats_west $stats_east] \
  east   [list $stats_east [$die xMax]]]
set empty {}
dict for {region span} $spans {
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
verdict [expr {[llength $empty] == 0}] "spare cells in every region" [expr {[llength $empty] ? "none in $empty" : "west, lanes 0 to 3, middle, statistics, east"}]
set spare_share [expr {100.0 * $spare_area / ($synth_area - $macro_total)}]
verdict [expr {$spare_share >= 0.8 && $spare_share <= 1.3}] "spare cells about 1% of area" [format "%.1f um2, %.2f%% of the synthesized cells" $spare_area $spare_share]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
