# Spare cells for metal-only ECOs
#
# A cluster is two rows of gates, each row a NAND2, NOR2, inverter, buffer,
# AO22 (the kit's 2:1 mux) and scan flop, with a tie cell that holds every
# input low. The flops are clocked from clk, so that an ECO finds a clock
# already routed to them, and they stay out of the scan chains. Clusters are
# placed FIRM in rows among the logic, never under a macro, so that M2 to M4
# reach them from the cells around.

set spare_row_cells {
  {NAND2x2 NOR2x2 INVx4 BUFx4 AO22x2 SDFHx1}
  {NAND2x2 NOR2x2 INVx4 BUFx4 AO22x2 SDFHx1 TIELOx1}
}
set spare_suffix _ASAP7_75t_L

set site_width 0.054
set row_height 0.27
set clock_net [[$block findBTerm clk] getNet]

# Boxes already placed in the core (taps, and macros with their keep-outs),
# to slide a cluster row clear of them
set placed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? 1.08 : 0.0}]
  lappend placed_boxes [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
}

proc blocked {x0 y0 x1 y1} {
  global placed_boxes
  foreach box $placed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 - 1e-6 && $bx1 > $x0 + 1e-6 && $by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6} {
      return 1
    }
  }
  return 0
}

# The row that holds a span, with its orientation
proc row_at {x0 y x1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [ord::microns_to_dbu $y] && [$box xMin] <= [ord::microns_to_dbu $x0]
        && [$box xMax] >= [ord::microns_to_dbu $x1]} {
      return $row
    }
  }
  return NULL
}

set db [ord::get_db]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Places come from the level's settings: x as a fraction of the region's
# width, and y in um from the die's south edge, which may be written from
# the banks' top and the core's top.
set bank_top [expr {$core_y0 + $bank_height}]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set spare_count 0
set spare_area 0.0
set spare_places_used {}

dict for {region places} $spare_places {
  lassign [dict get $region_span $region] west east
  set group [$block findGroup $region]
  set cluster 0
  foreach {fraction y} $places {
    set name spare_${region}_$cluster

    # Lower row of the cluster on the row grid
    set y [expr $y]
    set row_index [expr {round(($y - $core_y0) / $row_height)}]
    set y0 [expr {$core_y0 + $row_index * $row_height}]
    set width 0.0
    foreach cells $spare_row_cells {
      set row_width 0.0
      foreach cell $cells {
        set master [$db findMaster $cell$spare_suffix]
        set row_width [expr {$row_width + [ord::dbu_to_microns [$master getWidth]]}]
      }
      set width [expr {max($width, $row_width)}]
    }
    set x0 [expr {round(($west + $fraction * ($east - $west) - $width / 2) / $site_width) * $site_width}]

    # Then the nearest place, east or west of the aim, where both rows are
    # clear, so that a narrow region at the core's edge still finds one. A
    # fenced region keeps its clusters inside its fence.
    set lower -1e9
    set upper 1e9
    if {$group ne "NULL"} {
      set fence [lindex [[$group getRegion] getBoundaries] 0]
      set lower [ord::dbu_to_microns [$fence xMin]]
      set upper [ord::dbu_to_microns [$fence xMax]]
    }
    for {set step 0} {$step < 800} {incr step} {
      set x [expr {$x0 + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      if {$x < $lower - 1e-6 || $x + $width > $upper + 1e-6} continue
      if {[blocked $x $y0 [expr {$x + $width}] [expr {$y0 + 2 * $row_height}]]} continue
      if {[row_at $x $y0 [expr {$x + $width}]] eq "NULL"} continue
      if {[row_at $x [expr {$y0 + $row_height}] [expr {$x + $width}]] eq "NULL"} continue
      break
    }
    if {$step == 800} {
      error "no room for $name near x [format %.2f $x0], y [format %.2f $y0]"
    }

    # Cells, inputs tied low, flops on clk
    set tie_net [odb::dbNet_create $block ${name}_tie]
    set inputs {}
    set flops {}
    foreach cells $spare_row_cells level {0 1} {
      set row [row_at $x [expr {$y0 + $level * $row_height}] [expr {$x + $width}]]
      set cell_x $x
      foreach cell $cells {
        set master [$db findMaster $cell$spare_suffix]
        set inst [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$level]
        $inst setOrient [$row getOrient]
        $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu [expr {$y0 + $level * $row_height}]]
        $inst setPlacementStatus FIRM
        if {$group ne "NULL"} {
          $group addInst $inst
        }
        set cell_x [expr {$cell_x + [ord::dbu_to_microns [$master getWidth]]}]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * $row_height}]
        incr spare_count

        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin ne "CLK"} {
            $iterm connect $tie_net
          }
        }
        if {[string match TIE* $cell]} {
          [$inst findITerm L] connect $tie_net
        } elseif {[string match SDF* $cell]} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          $inst setDoNotTouch 1
        }
        if {[string match TIE* $cell]} {
          $inst setDoNotTouch 1
        }
      }
    }
    $tie_net setDoNotTouch 1
    lappend placed_boxes [list $x $y0 [expr {$x + $width}] [expr {$y0 + 2 * $row_height}]]
    lappend spare_places_used [list $name $x $y0]
    puts [format "Spare cluster %-16s x %7.2f  y %6.2f" $name $x $y0]
    incr cluster
  }
}
odb::dbStringProperty_create $block spare_clusters $spare_places_used
puts [format "Spare cells: %d cells in %d clusters, %.1f um2, %.2f%% of the synthesized cell area" \
  $spare_count [llength $spare_places_used] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
