# Scan chains ordered again once the clock tree stands
#
# Each chain keeps its flops and its ports. Its flops are taken by clock
# net, the nets whose clock arrives latest first, in steps of 5 ps, and
# nets of one step from west to east. A link then never runs to a flop that
# is clocked more than one step later than its source, so a short link
# needs no hold padding. Placement order alone put about 4,500 links behind
# a later clock, and hold repair padded each of them.

set arrival_step 5.0

proc clock_arrival_ps {flop} {
  set pin [get_pins [$flop getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at [$flop getName]/CLK"
  }
  return $arrival
}

# Pins and ports on a net, through the buffers and inverters that repair
# put on a link. Repair can also take a link behind an inverter of the
# flop's logic, which synthesis may have made a CKINVDC cell.
proc link_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[link_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin $pin]
    }
  }
  foreach port [$net getBTerms] {
    lappend loads [list port $port]
  }
  return $loads
}

proc next_scan_pin {net} {
  foreach load [link_loads $net] {
    lassign $load kind object
    if {$kind eq "port"} {
      if {[string match scan_out* [$object getName]]} {
        return $load
      }
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  error "no scan input or output behind [$net getName]"
}

# Whether a net leads only to the port, through buffers and inverters
proc link_only {net port} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || ![link_only [[$inst findITerm Y] getNet] $port]} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $port} {
      return 0
    }
  }
  return 1
}

# Pin or port that takes the chain's last flop towards its scan_out port.
# Repair can put one buffer in front of both the link and the flop's logic
# loads. Such a buffer stays where it is and the search goes on behind it,
# because moving it would take the logic loads to the new last flop.
proc tail_pin {net port} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {[lsearch -exact [$output getBTerms] $port] >= 0 || [tail_pin $output $port] ne ""} {
        if {[link_only $output $port]} {
          return $pin
        }
        return [tail_pin $output $port]
      }
    }
  }
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return $port
  }
  return ""
}

proc flop_x {flop} {
  set box [$flop getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

estimate_parasitics -placement
set restitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The chain as stitched at placement
  set flops {}
  set net $head
  set first_pin [lindex [next_scan_pin $net] 1]
  set load [next_scan_pin $net]
  while {[lindex $load 0] eq "pin"} {
    set flop [[lindex $load 1] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    set load [next_scan_pin $net]
  }
  set head [$first_pin getNet]
  set tail [tail_pin $net $scan_out]
  if {$tail eq ""} {
    error "scan_out\[$chain\] not found behind [$net getName]"
  }

  # Groups by clock net, with their mean arrival
  set groups [dict create]
  foreach flop $flops {
    set clock_net [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $clock_net [list [clock_arrival_ps $flop] [flop_x $flop] $flop]
  }
  set ranked {}
  dict for {clock_net members} $groups {
    set sum 0.0
    set x_sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
      set x_sum [expr {$x_sum + [lindex $member 1]}]
    }
    set count [llength $members]
    set step [expr {int(floor($sum / $count / $arrival_step))}]
    lappend ranked [list $step [expr {$x_sum / $count}] [lsort -real -index 1 $members]]
  }
  set ranked [lsort -real -index 1 $ranked]
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  set order {}
  foreach group $ranked {
    foreach member [lindex $group 2] {
      lappend order [lindex $member 2]
    }
  }

  # A flop behind an input port never ends a chain.
  set last [lindex $order end]
  set last_d [[$last findITerm D] getNet]
  if {$last_d ne "NULL" && [llength [$last_d getBTerms]] > 0 && [llength $order] > 1} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # Stitch: the head net to the first flop, each QN to the next flop, the
  # last QN towards scan_out
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  incr restitched [llength $order]
  puts [format "Scan chain %2d: %d flops in %d clock groups" $chain [llength $order] [llength $ranked]]
}

# Link buffers and inverters left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "Scan chains ordered by clock: $restitched flops, $removed link buffers removed"
