# Scan replacement

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# Every flip-flop becomes the scan flip-flop of the same drive and threshold,
# under its own name. The scan enable goes to scan_en now, and the scan
# inputs are wired after placement.
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} continue
  set scan_master [$db findMaster SDFH$drive$suffix]
  set name [$flop getName]

  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

# Anything left that has no scan twin would drop out of the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "Scan replacement: $swapped flip-flops"
