create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
source constraints/corowa_mtb.common.sdc
# functional mode: the scan multiplexers pass D
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# row stream
set row_inputs [get_ports {row_valid row_data[*] row_index[*] row_last}]
set_input_delay {*}$core -max 364 $row_inputs
set_input_delay {*}$core -min 0 $row_inputs
set_output_delay {*}$core -max 364 [get_ports row_ready]
set_output_delay {*}$core -min 0 [get_ports row_ready]

# node stream
set node_outputs [get_ports {node_valid node_data[*] node_level[*] node_index[*]}]
set_output_delay {*}$core -max 455 $node_outputs
set_output_delay {*}$core -min 0 $node_outputs
set_input_delay {*}$core -max 455 [get_ports node_ready]
set_input_delay {*}$core -min 0 [get_ports node_ready]

# scan chains 0 to 6, at 40% of the period as in shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 364 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 364 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# The hops between partitions end on their scan inputs, which only the SI pins of scan flops read. With
# scan_en held low a partition's state and outputs do not depend on scan_in: its final netlist is proved
# equal, scan_en at 0, to RTL that never reads scan_in (make equivalence-mtb_core). Shift mode times
# these hops at the shift period.
set_false_path -through [get_pins {u_core*/scan_in[*]}]

set reg [at_mean_arrival clk_reg]

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 1800 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chain 7, at 40% of the period as in shift
set_input_delay {*}$reg -max 1600 [get_ports scan_in[7]]
set_input_delay {*}$reg -min 0 [get_ports scan_in[7]]
set_output_delay {*}$reg -max 1600 [get_ports scan_out[7]]
set_output_delay {*}$reg -min 0 [get_ports scan_out[7]]

source constraints/corowa_mtb.crossings.sdc
