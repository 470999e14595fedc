source flow/common.tcl
source flow/scan.tcl

read_timing_views SS
read_db $build_dir/floorplan.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# a first placement gives the chain order
global_placement -density $place_density
stitch_scan_chains $scan_domains $scan_edge

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
