# the share of area that repairs may spend on 1% of the period
proc set_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# every port keeps a buffer of its own, which the repairs would otherwise take out where it does not pay
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# repairs and routing at their higher effort
proc raise_repair_effort {} {
  set_effort high
}

# a clock tree whose skew the builder keeps under the bound
proc build_clock_tree {root_buffer buffers max_skew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# Setup and hold repair on extracted parasitics, which routes again where cells change and undoes
# rounds that lose. Repairs keep every cell's threshold voltage.
proc repair_routed {hold_margin drc_report bottom_layer top_layer} {
  global platform_dir
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -repair_args -skip_vt_swap \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# opens, dead ends and loops by metal alone
proc count_wiring_faults {} {
  check_wiring
}

# extraction of the routed metal, handed to the timer
proc extract_for_timing {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
