set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# every port faces a spine register or buffer at its tap, a short wire away; the timing views
# are written without the drivers, whose delay would otherwise be counted twice at the top
if {![info exists ::skip_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
