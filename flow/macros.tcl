# Macro placement along the south edge

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set free_density [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

proc units_area {units} {
  global unit_area
  set area 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set area [expr {$area + [dict get $unit_area $unit]}]
    }
  }
  return $area
}

# Cells outside the units (top-level glue) go with the middle.
set placed_units {}
foreach {name units banks} $regions {
  lappend placed_units {*}$units
}
set middle_units [expr {[lsearch -exact $regions middle] + 1}]
dict for {unit area} $unit_area {
  if {$unit ni $placed_units} {
    lset regions $middle_units [concat [lindex $regions $middle_units] [list $unit]]
  }
}

# Each region of the level's settings gets a width for its own cells at the
# block's mean cell density, plus the width of its banks, so the regions add
# up to the core.
set region_width [dict create]
foreach {name units banks} $regions {
  dict set region_width $name [expr {([units_area $units] / $free_density + $banks * $bank_height) / $core_height}]
}

# The east region must hold two spare clusters between the statistics
# bank's keep-out and the core's edge, which its share of the cells alone
# no longer gives once the lanes grow. It takes the difference from the
# statistics region beside it.
set shortfall [expr {$east_min_width - [dict get $region_width east]}]
if {$shortfall > 0} {
  dict set region_width east $east_min_width
  dict set region_width stats [expr {[dict get $region_width stats] - $shortfall}]
}

set x $core_x0
set region_span [dict create]
foreach {name units banks} $regions {
  set width [dict get $region_width $name]
  dict set region_span $name [list $x [expr {$x + $width}]]
  puts [format "Region %-6s x %7.2f to %7.2f, cells %7.1f um2" $name $x [expr {$x + $width}] [units_area $units]]
  set x [expr {$x + $width}]
}

# A bank on the west edge of its region is mirrored so that its pins face
# east into the region; one on the east edge keeps its pins on the west.
# Positions snap to 0.432 um (eight sites, nine M5 tracks), away from the
# region edge, so two banks back to back never overlap.
proc place_bank {name region side} {
  global region_span core_y0 block
  set step 0.432
  set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
  lassign [dict get $region_span $region] west east
  if {$side eq "west"} {
    set x [expr {ceil($west / $step - 1e-6) * $step}]
    set orientation MY
  } else {
    set x [expr {floor(($east - $width) / $step + 1e-6) * $step}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orientation
}

foreach {name region side} $macro_places {
  place_bank [string map {[ \\[ ] \\]} $name] $region $side
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Fences hold the units of the two ends in place: ingress, CORDIC and
# dispatcher by the video input pins, merge and egress by the video output
# pins, where the stall register starts its spine. The other units are left
# to the placer, since fences in the middle of the strip cut the lanes' room
# in two and cost 30 to 340 ps of setup in trial placements. The members are
# added after scan replacement, which makes new instances.
dict for {name units} $fence_units {
  lassign [dict get $region_span $name] west east
  set step 0.432
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {ceil($west / $step - 1e-6) * $step}]] [$core yMin] \
    [ord::microns_to_dbu [expr {floor($east / $step + 1e-6) * $step}]] [$core yMax]
  odb::dbGroup_create $region $name
}
odb::dbStringProperty_create $block fence_units $fence_units
