# ASAP7 views used by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_256x32.lef]

# LVT is the main flavour. RVT comes along because the clock gates and the
# test clock mux are instantiated as RVT cells, and it saves leakage off the
# critical paths. Synthesis leaves SLVT out, since its share of cells is
# capped; timing repair in the layout may swap a cell on a failing path to
# SLVT.
set vt_flavours {LVT RVT SLVT}

# Liberty of one corner (SS, TT or FF), standard cells only
proc corner_libs {corner} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The SRAMs have one typical view, which serves every corner.
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

set rc_file $platform_dir/setRC.tcl

# Cells kept out of synthesis. DFFHQx4 has no scan twin, the scan and
# clock-gate cells are placed by the flow or the RTL only, and SLVT is for
# repair on failing paths.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* *_SL}

set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
