# Signal pins of the final layout, edge by edge, for the chip top
source flow/level.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  ord::dbu_to_microns $value
}

# Edge and position of each pin centre
set rows {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, one expected"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    lappend rows [list 0 west $y $name $box]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend rows [list 1 south $x $name $box]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend rows [list 2 east $y $name $box]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend rows [list 3 north $x $name $box]
  } else {
    error "$name is on no edge of the die"
  }
}
set rows [lsort -dictionary -index 3 $rows]
set rows [lsort -integer -index 2 $rows]
set rows [lsort -integer -index 0 $rows]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set file_name $handoff_dir/${level_name}_pins.txt
set out [open $file_name w]
puts $out [format "# %s, die %.3f x %.3f um, %d signal pins, centres in um along each edge from the origin" \
  [$block getName] [microns [$die dx]] [microns [$die dy]] [llength $rows]]
puts $out [format "%-24s %-6s %-6s %-5s %10s" pin dir edge layer position]
foreach row $rows {
  lassign $row order edge position name box
  set direction [string tolower [[$block findBTerm $name] getIoType]]
  puts $out [format "%-24s %-6s %-6s %-5s %10.3f" $name $direction $edge \
    [[$box getTechLayer] getName] [microns $position]]
}
close $out
puts "[llength $rows] pins written to $file_name"
