set design mtb_core
set netlist $build_dir/synth/$design.v
set sdc constraints/mtb_core.func.sdc

# routing: M1 stays inside the cells, M7 and above belong to the top
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# Outline: frozen at RTL freeze, when the cells at 62% of the rows that the memories leave gave
# 195.858 um; a later netlist keeps it, so that the top's floorplan and the locked die area hold.
set target_utilization 0.62
set outline_width 195.858
set outline_height 120.0
set halo_x 5.0
set halo_y 2.0
set memory_gap 0.576
set place_density 0.62

# issue select, kept as one group with room for the late change
set issue_prefix u_engine.u_issue.
set late_change_cells 300
set late_change_flops 10

# placement repair aims this far past the clock, for the tree and the routes (ps)
set setup_margin 15

# input ports get buffers, which the repairs keep: without that they took out those of in_valid and
# node_ready
set port_buffers 1

# Repairs may spend 10% of area on 1% of the period: the rows have room, and at the default the
# repair stopped short of the clock on the wide adders.
set area_per_period 10

# SLVT cells may be 28% of the cells; repairs hold them to 26%, giving back those with 40 ps of slack
set slvt_share 0.26
set slvt_margin 40

# scan
set scan_enable scan_en
set scan_excluded {}
set scan_domains {clk_core {0 1 2 3}}
set scan_edge north

# The issue select's guide stays through the repairs, so that its room is kept for the late change.
set released_guides {}

# Clock tree of SLVT buffers, which with the clock pin in the middle cut the insertion from 285 to
# 160 ps at SS, and with it the derates that port paths pay in full. The skew bound is half the flat
# check's tap limit of 30 ps: with 30 the builder clocked the node outputs' registers up to 35 ps after
# the input registers, and no tap at the top could then sit within 30 ps of both sides. The memories
# aim to lead the registers' mean by this much at FF (ps), on a branch of their own.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_max_skew 15
set memory_clock_lead 50
set memory_clock_buffer BUFx8_ASAP7_75t_SL

# repair after the tree; hold keeps a margin for what flat timing across the hierarchy loses (ps)
set cts_setup_margin 10
set hold_margin 6

# routing: repair on the global routes aims past the clock, and detailed routing starts only if the
# global routes miss it by less than the floor (ps)
set groute_setup_margin 5
set groute_rounds 1
set route_slack_floor 45

# the database that the final stage fills
set final_source route
