set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]

# liberty by corner; LVT first, since the first file sets the units
set corner_names {SS TT FF}
foreach corner $corner_names {
  set cell_libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend cell_libs($corner) {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend cell_libs($corner) {*}[glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
}

# the memories have a typical view only, read at every corner
set sram_libs [lmap master $sram_masters { string cat $nldm/$master.lib }]

# cells kept out of synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*}

# the router may size scan flops, which synthesis never maps
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
