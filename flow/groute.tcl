source flow/common.tcl

read_corner_views {SS FF}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_repair_price $area_per_period
raise_repair_effort

# the stage stops on overflow, so detailed routing never starts on a congested die
global_route -congestion_report_file $build_dir/groute_congestion.rpt
estimate_parasitics -global_routing
puts "global routes:"
report_corner_slacks

# Hold buffers on the ports' paths take setup slack, so setup is repaired again, by sizes and buffers
# alone to keep the Vt mix, and then hold once more.
repair_timing -setup -setup_margin $groute_setup_margin
limit_slvt $slvt_share $slvt_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $groute_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Hold buffers load nets that setup paths share, and the routes found after legalization differ:
# at the top, an output's inverter came out 55 ps short on them. Setup is sized again on those
# routes, as often as groute_rounds allows.
for {set round 1} {$round < $groute_rounds} {incr round} {
  puts "round $round:"
  report_corner_slacks
  repair_timing -setup -setup_margin $groute_setup_margin -skip_vt_swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
  estimate_parasitics -global_routing
}
puts "after repair:"
report_corner_slacks
report_stage groute
save_stage groute
