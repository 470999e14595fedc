# Hold repair of the ends that miss the margin alone. Without -hold_missed_only the repair also pads
# ends that meet it narrowly, which on a routed partition are hundreds of untouched paths.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that sizes and buffers but moves no cell, and keeps the logic's form and the clock tree:
# on the routed partition a moved neighbour is a changed cell, and a moved flop breaks the ECO's rules.
proc repair_setup_in_place {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp
}
