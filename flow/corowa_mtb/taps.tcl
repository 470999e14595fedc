set partitions [lmap inst [instances_of mtb_core] { $inst getName }]
set corners {SS FF}

# the partition's port registers against its clock pin, from its own extraction
foreach corner $corners {
  set file [open $build_dir/port_clock_$corner.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name value
    set port_clock($corner,$name) $value
  }
  close $file
  foreach name {port_insertion_min port_insertion_max} {
    if {![info exists port_clock($corner,$name)]} {
      error "no $name in $build_dir/port_clock_$corner.txt"
    }
  }
}

proc corner_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The top's registers at the far end of a timed path through the partition's pins, clock and scan
# pins left out, as the flat clock report takes them.
proc tap_registers {partition} {
  set pins {}
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    if {$name ne "$partition/clk_core" && ![string match $partition/scan_* $name]} {
      lappend pins $pin
    }
  }
  set registers {}
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} continue
      set inst [$pin instance]
      if {[string match u_core* [get_full_name $inst]] || [string match fakeram* [get_property $inst ref_name]]} continue
      dict set registers [get_full_name $inst] {}
    }
  }
  if {![dict size $registers]} {
    error "no top registers across the pins of $partition"
  }
  dict keys $registers
}

proc leaf_of {register} {
  get_full_name [[get_pins -of_objects [get_nets -of_objects [get_pins $register/CLK]] -filter "direction == output"] instance]
}

# arrivals of the tap registers, kept and taken again for the registers of a leaf that changes
proc measure_registers {registers} {
  global corners arrivals
  foreach register $registers {
    foreach corner $corners {
      set arrivals($corner,$register) [corner_arrival [get_pins $register/CLK] $corner]
    }
  }
}

set leaf_registers {}
set original_sizes {}
foreach partition $partitions {
  set taps($partition) [tap_registers $partition]
  foreach register $taps($partition) {
    dict lappend leaf_registers [leaf_of $register] $register
  }
}
foreach leaf [dict keys $leaf_registers] {
  dict set leaf_registers $leaf [lsort -unique [dict get $leaf_registers $leaf]]
  dict set original_sizes $leaf [get_property [get_cells $leaf] ref_name]
}
foreach partition $partitions {
  set leaf [get_full_name [[get_pins -of_objects [get_nets -of_objects [get_pins $partition/clk_core]] \
    -filter "direction == output"] instance]]
  dict set original_sizes $leaf [get_property [get_cells $leaf] ref_name]
}
measure_registers [lsort -unique [concat {*}[dict values $leaf_registers]]]

# {low high} of the tap and {low high} of the partition's port registers at one corner
proc tap_sides {partition corner} {
  global taps arrivals port_clock
  set values [lmap register $taps($partition) { set arrivals($corner,$register) }]
  set at [corner_arrival [get_pins $partition/clk_core] $corner]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$at + $port_clock($corner,port_insertion_min)}] [expr {$at + $port_clock($corner,port_insertion_max)}]
}

# the largest gap between a register on each side, at the worse corner
proc tap_skew {partition} {
  global corners
  set worst 0.0
  foreach corner $corners {
    lassign [tap_sides $partition $corner] top_low top_high inner_low inner_high
    set worst [expr {max($worst, $inner_high - $top_low, $top_high - $inner_low)}]
  }
  return $worst
}

# how much later the partition's clock pin should come for both sides to share their middle
proc tap_centre {partition} {
  global corners
  set sum 0.0
  foreach corner $corners {
    lassign [tap_sides $partition $corner] top_low top_high inner_low inner_high
    set sum [expr {$sum + ($top_low + $top_high - $inner_low - $inner_high) / 2}]
  }
  expr {$sum / [llength $corners]}
}

proc slew_ok {pin} {
  global tap_max_slew
  expr {[get_property $pin slew_max_rise] <= $tap_max_slew}
}

# the size of the pin's buffer with the least skew; the buffer is left at that size
proc best_size {partition leaf sizes} {
  set best [list [get_property [get_cells $leaf] ref_name] [tap_skew $partition]]
  foreach size $sizes {
    replace_cell $leaf $size
    if {![slew_ok [get_pins $partition/clk_core]]} continue
    set skew [tap_skew $partition]
    if {$skew < [lindex $best 1]} {
      set best [list $size $skew]
    }
  }
  replace_cell $leaf [lindex $best 0]
  return $best
}

proc best_pair {partition leaf delay leaf_sizes delay_sizes} {
  set best {}
  foreach delay_size $delay_sizes {
    replace_cell $delay $delay_size
    foreach leaf_size $leaf_sizes {
      replace_cell $leaf $leaf_size
      if {![slew_ok [get_pins $partition/clk_core]]} continue
      set skew [tap_skew $partition]
      if {![llength $best] || $skew < [lindex $best 2]} {
        set best [list $leaf_size $delay_size $skew]
      }
    }
  }
  if {![llength $best]} {
    error "no size of $leaf and $delay keeps the slew at $partition/clk_core"
  }
  replace_cell $leaf [lindex $best 0]
  replace_cell $delay [lindex $best 1]
  return $best
}

# leaves whose tap registers come more than the goal before the partition's latest port register
proc early_leaves {partition} {
  global corners taps arrivals tap_goal
  set leaves {}
  foreach corner $corners {
    lassign [tap_sides $partition $corner] top_low top_high inner_low inner_high
    foreach register $taps($partition) {
      if {$arrivals($corner,$register) < $inner_high - $tap_goal} {
        dict set leaves [leaf_of $register] {}
      }
    }
  }
  dict keys $leaves
}

# Takes the size that lowers the worst skew of the partitions that the leaf serves the most, with
# every sink's slew under the bound; returns 1 if the leaf changed.
proc resize_leaf {leaf sizes} {
  global taps leaf_registers
  set served {}
  foreach {partition registers} [array get taps] {
    foreach register [dict get $leaf_registers $leaf] {
      if {$register in $registers} {
        dict set served $partition {}
        break
      }
    }
  }
  set served [lsort [dict keys $served]]
  set original [get_property [get_cells $leaf] ref_name]
  set best [list $original [tcl::mathfunc::max {*}[lmap partition $served { tap_skew $partition }]]]
  set start [lindex $best 1]
  foreach size $sizes {
    replace_cell $leaf $size
    measure_registers [dict get $leaf_registers $leaf]
    set slow 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
      incr slow [expr {![slew_ok $pin]}]
    }
    if {$slow} continue
    set skew [tcl::mathfunc::max {*}[lmap partition $served { tap_skew $partition }]]
    if {$skew < [lindex $best 1] - 0.3} {
      set best [list $size $skew]
    }
  }
  replace_cell $leaf [lindex $best 0]
  measure_registers [dict get $leaf_registers $leaf]
  if {[lindex $best 0] eq $original} {
    return 0
  }
  puts [format "%s: from %s to %s, worst tap skew of %s %.1f to %.1f ps" $leaf $original [lindex $best 0] \
    [join $served ", "] $start [lindex $best 1]]
  return 1
}

proc measure_taps {} {
  global leaf_registers
  measure_registers [lsort -unique [concat {*}[dict values $leaf_registers]]]
}

proc report_taps {} {
  global partitions corners
  foreach partition $partitions {
    foreach corner $corners {
      lassign [tap_sides $partition $corner] top_low top_high inner_low inner_high
      puts [format "  %s %s: tap %.1f to %.1f ps, port registers %.1f to %.1f ps, offset %+.1f, skew %.1f" \
        $partition $corner $top_low $top_high $inner_low $inner_high \
        [expr {($inner_low + $inner_high - $top_low - $top_high) / 2}] \
        [expr {max($inner_high - $top_low, $top_high - $inner_low)}]]
    }
  }
}
