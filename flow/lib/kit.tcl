# ----------------------------------------------------------------------
# kit.tcl
# ASAP7 views, corners and cell choices
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ---------------------------------------------------------------- views

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set sram_master fakeram_256x64
set sram_lef    $lef_dir/$sram_master.lef
set sram_lib    $lib_dir/$sram_master.lib

# Liberty of one corner (SS, TT or FF), every flavour
proc kit_liberty {corner {flavours {RVT LVT SLVT}}} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ---------------------------------------------------------------- cells

set site_name    asap7sc7p5t
set flop_cell    DFFHQNx1_ASAP7_75t_R
set async_cell   DFFASRHQNx1_ASAP7_75t_R
set scan_cell    SDFHx1_ASAP7_75t_R
set lockup_cell  DLLx1_ASAP7_75t_R
set gate_cell    ICGx1_ASAP7_75t_R
set tap_cell     TAPCELL_ASAP7_75t_R
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set port_buffer  BUFx2_ASAP7_75t_R

# weak drives are kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
