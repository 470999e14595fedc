source flow/view_common.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
read_db $source_dir/final.odb

# The steps of the partition's own views (flow/abstract.tcl), so that both give the same file. Port
# drivers are left to the level above, which counts their delay on its own side. The top's SDC sets
# them unconditionally, so the command is made to do nothing in this session.
set skip_port_drivers 1
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $source_dir/final/$design.spef

# the memories' early clock branch stays out of the views, as in the partition's own
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_\[0-9\] [$inst getName]]} {
    set_disable_timing [sta::db_inst_to_sta $inst]
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
