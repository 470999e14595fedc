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

# Hold buffers that earlier stages put on the input ports' paths, against the clocks and wires of
# their time, leave those paths 40 to 70 ps of hold slack at FF on the routed layout while their setup
# at SS comes within a few ps, and sign-off reads such paths up to 15 ps worse than this extraction
# (row_data into u_distributor.row_entry). On each port path under the setup goal at SS, hold
# buffers are taken out from the port side while the hold slack through them, less their delay at
# FF, keeps the floor, and until the path meets the goal.
proc early_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set arrivals [lmap {-> early} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $text] { set early }]
  if {$arrivals eq ""} {
    error "no arrival at [get_full_name $pin] at $corner"
  }
  tcl::mathfunc::min {*}$arrivals
}

proc port_hold_buffers {path} {
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
    set name [get_full_name $inst]
    if {[string match hold* $name] && [llength [get_pins -of_objects $inst -filter "direction == input"]] == 1} {
      lappend buffers $name
    }
  }
  return $buffers
}

proc trim_port_hold_buffers {goal floor} {
  set removed {}
  set nets {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $goal] {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
      lappend ends [get_property $path endpoint]
    }
  }
  # one buffer at a time, each from a path found afresh, since a removal changes the paths
  foreach end $ends {
    while {1} {
      set path [lindex [find_timing_paths -path_delay max -scenes SS -to $end] 0]
      set slack [get_property $path slack]
      if {$slack >= $goal} break
      set taken ""
      foreach name [port_hold_buffers $path] {
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set delay [expr {[early_arrival $output FF] - [early_arrival $input FF]}]
        set hold [get_property $output slack_min]
        if {$hold - $delay >= $floor} {
          set taken $name
          break
        }
      }
      if {$taken eq ""} break
      set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
      if {[llength [get_cells $taken]] != 1} {
        error "no single cell named $taken"
      }
      remove_buffers [get_cells $taken]
      lappend removed $taken
      lappend nets [get_full_name [get_nets -of_objects $load]]
      puts [format "%s: %s out (%.1f ps at FF, hold slack %.1f ps through it), setup %.1f ps at SS before" \
        [get_full_name $end] $taken $delay $hold $slack]
    }
  }
  return [list $removed [lsort -unique $nets]]
}

global_route -start_incremental
lassign [trim_port_hold_buffers $port_setup_goal $port_hold_floor] trimmed trimmed_nets
puts "port hold buffers taken out: [llength $trimmed], nets routed again: [llength $trimmed_nets]"
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $trimmed_nets] > 0} {
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_for_timing
  puts "after the port hold buffers:"
  report_corner_slacks
}
repair_routed $hold_margin $build_dir/eco_drc.rpt $bottom_layer $top_layer
check_antennas -report_file $build_dir/eco_antenna.rpt
extract_for_timing
puts "after repair:"
report_corner_slacks
report_stage eco
save_stage eco
