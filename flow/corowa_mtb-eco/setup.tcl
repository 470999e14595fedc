source flow/corowa_mtb/setup.tcl

# the revised partition's views in place of the base's; its outline, pins and obstructions are the same
set partition_views $::env(BUILD_DIR)/mtb_core-eco/views
set block_lefs [list $partition_views/mtb_core.lef]
foreach corner $corner_names {
  set block_libs($corner) [list $partition_views/mtb_core_$corner.lib]
}
