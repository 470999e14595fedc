set design corowa_mtb
set netlist $build_dir/synth/$design.v
set sdc constraints/corowa_mtb.func.sdc

# the partition as a hard block
set partition_views $::env(BUILD_DIR)/mtb_core/views
lappend block_lefs $partition_views/mtb_core.lef
foreach corner $corner_names {
  lappend block_libs($corner) $partition_views/mtb_core_$corner.lib
}

# Routing: M1 stays inside the cells, M8 and M9 carry power. The clock trunks run on M6 and M7,
# whose resistance is lowest, since M7 alone crosses the partitions.
set signal_layers M2-M7
set clock_layers M6-M7

# outline
set west_end 80.0
set channel 10.0
# The strip above the partitions carries every net out of the west end on M2, M4 and M6, since the
# partitions block those layers. 2,716 nets crossed its east edge on one placement, against the 2,381
# tracks of a 40 um band; a 50 um band gives 2,976.
set north_strip 40.0
set halo_x 5.0
set halo_y 2.0
set place_density 0.60

# placement repair aims this far past the clock, for the tree and the routes (ps)
set setup_margin 15

# Input buffers before placement, on every input, tipped the global route into overflow at the west
# end's exit when the north strip was 30 um, and told to keep the ports' buffers, the repairs left the
# inverters at the node outputs at their synthesized size. So the buffers come after the placement
# repairs, which have buffered the outputs by then, on each input that still reaches logic (210 of
# the 218 that are not clocks), each by its port.
set port_buffers late
set port_buffer_cell BUFx2_ASAP7_75t_L

# repairs may spend 10% of area on 1% of the period, as in the partition; the strip has room
set area_per_period 10

# SLVT cells may be 28% of the cells; repairs hold them to 26%, giving back those with 40 ps of slack
set slvt_share 0.26
set slvt_margin 40

# scan: chains 0 to 3 run through the partitions in the netlist and end on the top's own flops
set scan_enable scan_en
# the first stage of each handshake synchronizer must feed its second stage alone, so it stays out
# of scan rather than end or pass a chain; the plain stages behind each reset that reaches the
# register port belong to the reset synchronizers, which stay off the chains
set scan_excluded {u_reg_port.u_request_sync.meta* u_reg_port.u_ack_sync.meta* u_reg_reset_flag.*
  u_core_reset_reg_flag.* u_reg_reset_core_flag.*}
set scan_domains {clk_core {0 1 2 3 4 5 6} clk_reg {7}}
set scan_edge west

# The west end's guide holds its units during placement only; the tree and the repairs need its room.
set released_guides {west_end}

# Clock tree of SLVT buffers, as in the partition: the registers wait for the partitions' insertion
# on top of the trunk to the far end, and the derates on that reach the port paths in full.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_max_skew 30

# repair after the tree; hold keeps the same margin as the partition (ps)
set cts_setup_margin 10
set hold_margin 6

# after the taps' edits, hold buffers come off the port paths under the goal at SS while the hold
# slack through each, less its delay at FF, stays at the floor (ps; flow/eco.tcl)
set port_setup_goal 30
set port_hold_floor 20

# routing: repair on the global routes aims past the clock, and detailed routing starts only if the
# global routes miss it by less than the floor (ps)
set groute_setup_margin 5
set groute_rounds 2
set route_slack_floor 45

# After routing, each partition's clock pin is set to the middle of its tap, and leaf buffers that
# clock its earliest tap registers are made smaller, aiming at this skew between the sides (ps). The
# sizes are tried in order; the pin's own buffer then feeds one partition pin alone.
set tap_goal 20
set tap_goal_centre 3
set tap_max_slew 60
set tap_leaf_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tap_delay_sizes {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set tap_slow_sizes {BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# the database that the final stage fills: the clock taps are balanced after routing (flow/eco.tcl)
set final_source eco
