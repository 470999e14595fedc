# port delays that the SDC counts from a reference pin, as {command arguments}, and the pins that a
# session puts in place of the SDC's, by clock
set referenced_delays {}
set reference_pins {}

proc referenced_delay {command args} {
  global referenced_delays reference_pins
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    if {[dict exists $reference_pins $clock]} {
      lset args $at+1 [dict get $reference_pins $clock]
    }
    lappend referenced_delays [list $command $args]
  }
  sdc_$command {*}$args
}

# the SDC of a level and mode, its port delays passing through referenced_delay
proc read_referenced_constraints {level mode} {
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    interp alias {} $command {} referenced_delay $command
  }
  set messages [read_constraints $level $mode]
  foreach command {set_input_delay set_output_delay} {
    interp alias {} $command {}
    rename sdc_$command $command
  }
  return $messages
}

# {clock pin name} of the reference pins that the SDC took, one for each clock
proc taken_references {} {
  global referenced_delays
  set taken {}
  foreach call $referenced_delays {
    set words [lindex $call 1]
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    set name [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]
    if {[dict exists $taken $clock] && [dict get $taken $clock] ne $name} {
      error "$clock has two reference pins, [dict get $taken $clock] and $name"
    }
    dict set taken $clock $name
  }
  return $taken
}
