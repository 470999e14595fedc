source flow/common.tcl

# A revision is a level's final database: LEVEL for the base design, LEVEL-NAME for a revised one.
set revision $::env(REVISION)
set source_dir $::env(BUILD_DIR)/$revision
set views $::env(BUILD_DIR)/views/$revision
if {![file exists $source_dir/final.odb]} {
  error "no database $source_dir/final.odb for the views of $revision"
}
file mkdir $views

# the top reads the partition's views of its own revision, from the hand-off folder
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach corner $corner_names {
    set block_libs($corner) [lmap lib $block_libs($corner) { file join $::env(BLOCK_VIEWS) [file tail $lib] }]
  }
}
