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

# Each domain's flops are sorted west to east and cut into as many equal
# shares as the domain has chains, which are numbered west to east. The pins
# stand where release 1.1 placed them, so each cut is held within 9 um of
# the point where the pins of one chain end and those of the next begin, and
# every chain keeps its pins above its own flops. Inside its share the chain
# runs down and up columns of the strip.
foreach domain {clk cfg} {
  set chains [lsearch -all -exact $chain_domains $domain]
  set flops {}
  foreach flop [dict get $flop_domains $domain] {
    lappend flops [list {*}[flop_centre $flop] $flop]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]
  set cuts {}
  for {set share 0} {$share < $count - 1} {incr share} {
    set here [lindex $chains $share]
    set next [lindex $chains [expr {$share + 1}]]
    set pins [expr {([pin_x "scan_out\[$here\]"] + [pin_x "scan_in\[$next\]"]) / 2.0}]
    set equal [lindex $flops [expr {($share + 1) * $total / $count}] 0]
    lappend cuts [expr {min(max($equal, $pins - 9.0), $pins + 9.0)}]
  }

  for {set share 0} {$share < $count} {incr share} {
    set chain [lindex $chains $share]
    set members {}
    foreach flop $flops {
      set x [lindex $flop 0]
      if {($share == 0 || $x >= [lindex $cuts [expr {$share - 1}]]) &&
          ($share == $count - 1 || $x < [lindex $cuts $share])} {
        lappend members $flop
      }
    }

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
    if {[first_stage [lindex $order end]] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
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
