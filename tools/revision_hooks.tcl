# Hold repair of the ends that miss the margin alone. Without -hold_missed_only the repair also pads
# ends that meet it narrowly, which on a routed partition are hundreds of untouched paths.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
