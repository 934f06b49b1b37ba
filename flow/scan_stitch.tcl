# Scan stitching by position

source flow/scan_plan.tcl

set column_width 6.0
set chain_domains [[odb::dbStringProperty_find $block scan_chain_domains] getValue]
set flop_domains [scan_flops_by_domain]

proc flop_centre {flop} {
  set box [$flop getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a port, made if the port has none
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A flop whose data comes straight from an input port is the first stage
# behind that pin, and must not end a chain.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc pin_x {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Chain lengths: the shortest longest chain for which every cut between
# two chains can stand within 9 um of the point where the pins of the one
# end and those of the other begin. Windows are index ranges into the
# flops sorted west to east; taking each chain as long as allowed from the
# west end finds a set of cuts if any exists.
proc chain_cuts {total windows longest} {
  set cuts {}
  set start 0
  foreach window $windows {
    lassign $window low high
    set cut [expr {min($start + $longest, $high)}]
    if {$cut < $low} {
      return {}
    }
    lappend cuts $cut
    set start $cut
  }
  if {$total - $start > $longest} {
    return {}
  }
  return $cuts
}

# Each domain's flops are sorted west to east and cut into as many shares as
# the domain has chains, which are numbered west to east, as evenly as the
# pins allow. The pins were placed with the floorplan and stay, so each
# chain keeps its pins above its own flops. Inside its share the chain runs
# down and up columns of the strip.
foreach domain {clk cfg} {
  set chains [lsearch -all -exact $chain_domains $domain]
  set flops {}
  foreach flop [dict get $flop_domains $domain] {
    lappend flops [list {*}[flop_centre $flop] $flop]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]

  set windows {}
  for {set share 0} {$share < $count - 1} {incr share} {
    set here [lindex $chains $share]
    set next [lindex $chains [expr {$share + 1}]]
    set pins [expr {([pin_x "scan_out\[$here\]"] + [pin_x "scan_in\[$next\]"]) / 2.0}]
    set low 0
    while {$low < $total && [lindex $flops $low 0] < $pins - 9.0} {
      incr low
    }
    set high $low
    while {$high < $total && [lindex $flops $high 0] <= $pins + 9.0} {
      incr high
    }
    lappend windows [list $low $high]
  }
  set shortest [expr {($total + $count - 1) / $count}]
  set longest $total
  while {$shortest < $longest} {
    set middle [expr {($shortest + $longest) / 2}]
    if {[llength [chain_cuts $total $windows $middle]] == $count - 1} {
      set longest $middle
    } else {
      set shortest [expr {$middle + 1}]
    }
  }
  set bounds [list 0 {*}[chain_cuts $total $windows $longest] $total]

  for {set share 0} {$share < $count} {incr share} {
    set chain [lindex $chains $share]
    set members [lrange $flops [lindex $bounds $share] [expr {[lindex $bounds [expr {$share + 1}]] - 1}]]

    # Columns from west to east, down the first, up the next
    set west [lindex $members 0 0]
    set ordered {}
    foreach member $members {
      lassign $member x y flop
      set column [expr {int(($x - $west) / $column_width)}]
      set key [expr {$column % 2 ? $y : -$y}]
      lappend ordered [list $column $key $flop]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set order [lmap member $ordered {lindex $member 2}]

    # The chain ends on the last flop in its order that is no first stage,
    # which moves to the end. Swapping the last two alone left a chain of
    # configuration registers ending on the address register behind a pin.
    if {[first_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} {
          set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
          break
        }
      }
    }

    # scan_in, then each flop's QN to the next scan input, then scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
      }
      set previous [$output getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # The RTL ties scan_out low; that tie cell now drives nothing.
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set cell [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIELO* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tied
      }
    }
    puts [format "Scan chain %2d: %s domain, %d flops, x %.1f to %.1f" \
      $chain $domain [llength $order] $west [lindex $members end 0]]
  }
}
