source flow/common.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
read_db $build_dir/final.odb

# No port drivers, whose delay the top counts on its own side and which the model would add to
# every arc, and no derates, which the top applies. The clocks are propagated through the tree.
set skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $build_dir/final/$design.spef

# The memories' early branch is left out of the views. Its clock path would be the shortest in the
# view, and the top's tree, which feeds each partition for the middle of its shortest and longest
# paths, would then clock the registers at the taps early. No port path passes a memory.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_\[0-9\] [$inst getName]]} {
    set_disable_timing [sta::db_inst_to_sta $inst]
  }
}

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
