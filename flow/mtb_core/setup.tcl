set design mtb_core
set netlist $build_dir/synth/$design.v
set sdc constraints/mtb_core.func.sdc

# routing: M1 stays inside the cells, M7 and above belong to the top
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# outline
set target_utilization 0.62
set outline_height 120.0
set halo_x 5.0
set halo_y 2.0
set place_density 0.62

# issue select, kept as one group with room for the late change
set issue_prefix u_engine.u_issue.
set late_change_cells 300
set late_change_flops 10

# placement repair aims this far past the clock, for the tree and the routes (ps)
set setup_margin 15

# scan
set scan_enable scan_en
set scan_domains {clk_core {0 1 2 3}}
set scan_edge north
