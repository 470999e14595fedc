source flow/common.tcl
source flow/scan.tcl

read_timing_views SS
read_db $build_dir/floorplan.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_repair_price $area_per_period

# Sign-off wants a buffer at each port that switches. Outputs leave through the inverter behind each
# flop; in the partition inputs get a buffer here, and the repairs are told to keep it.
if {$port_buffers} {
  buffer_ports -inputs
  keep_port_buffers
}

# a first placement gives the chain order
global_placement -density $place_density
stitch_scan_chains $scan_domains $scan_edge

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
