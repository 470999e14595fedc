set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]

# liberty by corner, the releases that sign-off reads; LVT first, since the first file sets the units
set corner_names {SS TT FF}
foreach corner $corner_names {
  set cell_libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend cell_libs($corner) $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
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

# Fill goes in after routing, so only the plain fillers, which carry the rails alone; cells without
# logic are kept out of the netlist.
set fill_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set physical_cells [concat $fill_cells $tap_cell]
