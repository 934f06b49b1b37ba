# Leakage that the SLVT cells of the final layout add, at TT
# LAYOUT_DEF=build/vence_gmc/final.def openroad -exit scripts/report_slvt_leakage.tcl
#
# The block's leakage is read as laid out, then again with every SLVT cell
# swapped for its LVT twin of the same footprint; the difference is what the
# threshold step costs in leakage.

if {[catch {
  source flow/platform.tcl
  foreach lib [concat [corner_libs TT] $macro_libs] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  puts "FAIL  inputs  $message"
  exit 1
}

proc total_leakage {} {
  with_output_to_variable text {report_power -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> leakage]} {
    error "no total in the power report"
  }
  return $leakage
}

set block [ord::get_db_block]
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Fillers have no timing view and no leakage in it.
  if {[string match *_SL $master] && ![string match FILLER* $master]} {
    regsub {_SL$} $master _L twin
    lappend swapped [list [$inst getName] $twin]
  }
}
set with_slvt [total_leakage]
foreach entry $swapped {
  lassign $entry name twin
  if {![llength [get_lib_cells -quiet */$twin]]} {
    puts "FAIL  no LVT twin $twin for $name"
    exit 1
  }
  replace_cell [get_cells $name] $twin
}
set with_lvt [total_leakage]

puts [format "SLVT cells %d; leakage at TT %.4f mW as laid out, %.4f mW with their LVT twins, %.4f mW added" \
  [llength $swapped] [expr {$with_slvt * 1e3}] [expr {$with_lvt * 1e3}] [expr {($with_slvt - $with_lvt) * 1e3}]]
