# Scan chain plan, used by pin placement and stitching. The chain count is
# the level's scan_chain_count.

# Flip-flops of the netlist by clock domain. The configuration domain is
# what cfg_clk reaches; every other flop shifts on clk's own tree. Chains
# keep to one domain, so that no shift path crosses between the two trees.
# Spare flops stay out of the chains until an ECO uses them.
proc scan_flops_by_domain {} {
  set config {}
  foreach cell [all_registers -clock cfg_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict set config [$inst getName] 1
    }
  }
  set domains [dict create clk {} cfg {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    set domain [expr {[dict exists $config [$inst getName]] ? "cfg" : "clk"}]
    dict lappend domains $domain $inst
  }
  return $domains
}

# Number of chains of each domain, in proportion to its flops, one at least
proc scan_chain_split {domains} {
  global scan_chain_count
  set config [llength [dict get $domains cfg]]
  set total [expr {$config + [llength [dict get $domains clk]]}]
  set config_chains [expr {max(1, round($scan_chain_count * double($config) / $total))}]
  return [dict create cfg $config_chains clk [expr {$scan_chain_count - $config_chains}]]
}
