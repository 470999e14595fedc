set design corowa_mtb
set netlist $build_dir/synth/$design.v
set sdc constraints/corowa_mtb.func.sdc

# the partition as a hard block
set partition_views $::env(BUILD_DIR)/mtb_core/views
lappend block_lefs $partition_views/mtb_core.lef
foreach corner $corner_names {
  lappend block_libs($corner) $partition_views/mtb_core_$corner.lib
}

# routing: M1 stays inside the cells, M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7

# outline
set west_end 80.0
set channel 10.0
set north_strip 30.0
set halo_x 5.0
set halo_y 2.0
set place_density 0.60

# placement repair aims this far past the clock, for the tree and the routes (ps)
set setup_margin 15

# scan: chains 0 to 3 run through the partitions in the netlist and end on the top's own flops
set scan_enable scan_en
set scan_domains {clk_core {0 1 2 3 4 5 6} clk_reg {7}}
set scan_edge west
