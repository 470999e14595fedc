create_clock -name clk_core -period 909 [get_ports clk_core]
source constraints/mtb_core.common.sdc
# functional mode: the scan multiplexers pass D
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# work from the row distributor and the synchronous reset
set work_inputs [get_ports {in_* rst_core_sync}]
set_input_delay {*}$core -max 300 $work_inputs
set_input_delay {*}$core -min 0 $work_inputs

# settings
set_input_delay {*}$core -max 300 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# credits
set_output_delay {*}$core -max 300 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# status
set_output_delay {*}$core -max 300 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# nodes toward the arbiter
set node_outputs [get_ports {node_valid node_data[*] node_level[*] node_index[*]}]
set_output_delay {*}$core -max 300 $node_outputs
set_output_delay {*}$core -min 0 $node_outputs
set_input_delay {*}$core -max 300 [get_ports node_ready]
set_input_delay {*}$core -min 0 [get_ports node_ready]

# scan chains
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
