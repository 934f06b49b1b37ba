# Synthesis of the level's top with gatesyn: LEVEL=NAME gatesyn tools/synth.tcl OUT_DIR
lassign $argv out_dir
file mkdir $out_dir
source flow/platform.tcl
source flow/level.tcl
set_thread_count 8

# Libraries, macros last since the first sets the units
read_liberty -dont_use $dont_use_cells {*}[corner_libs SS] {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_file

# Sources in the order of the level's file list
set rtl_files {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend rtl_files $line
}
close $list_file

# TOP_PARAMETER=NAME=VALUE sets a parameter of the top, for the engine count
# check, which must stop at elaboration
set top_parameters {}
if {[info exists ::env(TOP_PARAMETER)]} {
  lappend top_parameters -parameter $::env(TOP_PARAMETER)
}
read_rtl -top $top -ignore_assertions {*}$top_parameters {*}$rtl_files

# Registers keep their names and polarity, so that the layout can be proved
# against the RTL register by register. Equal and constant registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Units and wrappers are built in place with their own ports, so every cell
# name starts with its instance path and the netlist can be counted by unit.
set_keep_hierarchy -in_place gmc_*

set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L

# Timed at the clocks of the level's synthesis grade, 1.125 GHz, though the
# four-engine part's layout closes at 1.25 GHz. At 0.8 ns synthesis grew the
# cells by 172 um2 across the block, and the layout's repair sized the same
# paths again; from this netlist the layout closed with more slack, fewer
# hold buffers and fewer SLVT cells.
read_sdc -read_dir /opt/signoff [dict get $grades $synthesis_grade]
read_sdc -read_dir /opt/signoff $func_sdc
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v
