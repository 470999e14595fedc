set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# row stream: the LDE engine abuts, so a short wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {row_valid row_data[*] row_index[*] row_last}]
set_load 2 [get_ports row_ready]

# node stream: the proof memory is across the die, so a long wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports node_ready]
set_load 10 [get_ports {node_valid node_data[*] node_level[*] node_index[*]}]

# register port: a slow control bus beside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_load 4 [get_ports {reg_ack reg_rdata[*]}]

# clocks from the clock generator's buffers; resets and scan from the test controller
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_reg_n scan_en scan_in[*]}]
set_load 4 [get_ports scan_out[*]]
