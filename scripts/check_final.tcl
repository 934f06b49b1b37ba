# SLVT share and utilization of the final layout
# LEVEL=vence_gmc LAYOUT_DEF=build/vence_gmc/final.def openroad -exit scripts/check_final.tcl

if {[catch {
  source flow/platform.tcl
  source flow/level.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  puts "FAIL  inputs  $message"
  exit 1
}

set block [ord::get_db_block]
proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Fillers carry no logic and count for neither figure. Taps and macros
# count for utilization, as the sign-off command counts it.
set cells 0
set slvt 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set used_area [expr {$used_area + [area $master]}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# An SLVT share over the level's limit, or no cells at all, fails.
set share [expr {100.0 * $slvt / max($cells, 1)}]
set ok [expr {$cells > 0 && $share <= $slvt_share_limit}]
puts [format "%s  SLVT share %.1f%% (%d of %d cells, limit %g%%)" [expr {$ok ? "PASS" : "FAIL"}] $share $slvt $cells \
  $slvt_share_limit]
puts [format "INFO  utilization %.1f%% (%.0f of %.0f um2, cells, taps and macros)" \
  [expr {100.0 * $used_area / $core_area}] $used_area $core_area]
exit [expr {$ok ? 0 : 1}]
