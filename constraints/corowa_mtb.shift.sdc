create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
source constraints/corowa_mtb.common.sdc
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# every port at 40% of the shift period, on the clock of the logic behind it
set core_inputs [get_ports {row_valid row_data[*] row_index[*] row_last node_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {row_ready node_valid node_data[*] node_level[*] node_index[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg -max 4000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 4000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

source constraints/corowa_mtb.crossings.sdc
