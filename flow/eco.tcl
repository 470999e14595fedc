source flow/common.tcl

read_corner_views {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# The tree is measured on extracted wires with the derates off, as the clock reports take it.
extract_for_timing
unset_timing_derate
source flow/$level/taps.tcl

puts "routed taps:"
report_taps

# Edits are routed together at the end; the nets that they touch lose their wires first.
global_route -start_incremental
set touched {}
set changed 0

# Each partition's clock pin is moved to the middle of its tap, by the size of the buffer that
# drives the pin and, where that falls short, one more buffer in front of the pin.
foreach partition $partitions {
  set clock_pin [get_pins $partition/clk_core]
  set net [get_nets -of_objects $clock_pin]
  set driver [[get_pins -of_objects $net -filter "direction == output"] instance]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    puts "$partition: clock pin net is shared, left as it is"
    continue
  }
  set leaf [get_full_name $driver]
  set before [tap_skew $partition]
  set best [best_size $partition $leaf $tap_leaf_sizes]
  if {[lindex $best 1] > $tap_goal && [tap_centre $partition] > $tap_goal_centre} {
    set location [lmap value [[sta::sta_to_db_inst $driver] getLocation] { um $value }]
    set delay [insert_buffer -net $net -buffer_cell [lindex $tap_delay_sizes 0] -location $location \
      -buffer_name ${partition}_clk_delay -net_name ${partition}_clk_delay]
    set delay_name [get_full_name $delay]
    set trial [best_pair $partition $leaf $delay_name $tap_leaf_sizes $tap_delay_sizes]
    if {[lindex $trial 2] < [lindex $best 1] - 1.0} {
      incr changed
      lappend touched [get_nets -of_objects [get_pins $delay_name/Y]]
      puts [format "%s: buffer %s %s in front of the pin, %s as %s, tap skew %.1f to %.1f ps" $partition \
        $delay_name [lindex $trial 1] $leaf [lindex $trial 0] $before [lindex $trial 2]]
      set best [list [lindex $trial 0] [lindex $trial 2]]
    } else {
      remove_buffers [get_cells $delay_name]
      replace_cell $leaf [lindex $best 0]
    }
  }
  set master [get_property [get_cells $leaf] ref_name]
  if {$master ne [dict get $original_sizes $leaf]} {
    incr changed
    puts [format "%s: %s from %s to %s, tap skew %.1f to %.1f ps" $partition $leaf \
      [dict get $original_sizes $leaf] $master $before [lindex $best 1]]
  }
  lappend touched $net [get_nets -of_objects [get_pins $leaf/A]]
}

# A partition whose registers come late still sees its earliest tap registers too soon; the leaf
# buffers that clock those are made smaller, and only while no partition's skew grows.
foreach partition $partitions {
  foreach leaf [early_leaves $partition] {
    if {[resize_leaf $leaf $tap_slow_sizes]} {
      incr changed
      lappend touched [get_nets -of_objects [get_pins $leaf/Y]] [get_nets -of_objects [get_pins $leaf/A]]
    }
  }
}

set touched [lsort -unique [lmap net $touched { get_full_name $net }]]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $build_dir/eco_antenna.rpt

puts "buffers changed or added: $changed, nets routed again: [llength $touched]"
extract_for_timing
unset_timing_derate
measure_taps
puts "taps after the edits:"
report_taps

# The clocks of the boundary paths moved, so setup and hold are repaired again on extracted wires.
read_sdc $sdc
extract_for_timing
puts "before repair:"
report_corner_slacks
repair_routed $hold_margin $build_dir/eco_drc.rpt $bottom_layer $top_layer
check_antennas -report_file $build_dir/eco_antenna.rpt
extract_for_timing
puts "after repair:"
report_corner_slacks
report_stage eco
save_stage eco
