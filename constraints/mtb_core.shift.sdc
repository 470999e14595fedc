create_clock -name clk_core -period 10000 [get_ports clk_core]
source constraints/mtb_core.common.sdc
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# every port at 40% of the shift period
set inputs [get_ports {in_* rst_core_sync cfg_* node_ready scan_in*}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
