source flow/common.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
read_db $build_dir/place.odb

# no port drivers, whose delay the top counts on its own side, and no derates, which the top applies
set skip_port_drivers 1
read_sdc $sdc
unset_timing_derate
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
