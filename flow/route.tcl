source flow/common.tcl

read_corner_views {SS FF}
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_repair_price $area_per_period

# detailed routing starts only where the global routes come near the clock
estimate_parasitics -global_routing
set slack [sta::worst_slack -max]
if {$slack < -$route_slack_floor} {
  error [format "setup misses by %.1f ps on the global routes, more than %.1f ps: detailed routing not started" \
    [expr {-$slack}] $route_slack_floor]
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $build_dir/antenna.rpt

# timing on extracted wires, with routing again where cells change
repair_routed $hold_margin $build_dir/route_drc.rpt $bottom_layer $top_layer
check_antennas -report_file $build_dir/antenna.rpt
save_stage route
