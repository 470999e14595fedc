source flow/common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views SS
read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform_dir/setRC.tcl

# scan flops count towards the outline
puts "scan flops: [swap_scan_flops $scan_enable $scan_excluded]"

source flow/$level/floorplan.tcl

save_stage floorplan
