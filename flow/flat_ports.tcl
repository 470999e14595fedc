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

# Sign-off times an output against the reference pin's own clock arrival, the late one for setup and
# the early one for hold, with no credit for the clock path that the two share, where the router's
# timer takes the early one with that credit for setup and the late one for hold. So the output
# delays are set again against the ideal clock edge, less the reference pin's arrival; hold first,
# so that the early value never lies above the late one.
proc time_referenced_outputs {} {
  global referenced_delays
  set names {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
  foreach side {min max} {
    foreach call $referenced_delays {
      lassign $call command words
      if {$command ne "set_output_delay"} continue
      array unset keys
      array set flags [concat {*}[lmap name $names { list $name 0 }]]
      sta::parse_key_args set_output_delay words keys {-clock -reference_pin} flags $names
      if {$flags(-clock_fall) || $flags(-add_delay)} {
        error "no timing again for set_output_delay [lindex $call 1]"
      }
      if {($side eq "min" && $flags(-max)) || ($side eq "max" && $flags(-min))} continue
      lassign $words delay ports
      set clock $keys(-clock)
      set pin $keys(-reference_pin)
      with_output_to_variable text {report_arrival -digits 6 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
      }
      set edges [concat [expr {$flags(-rise) ? "-rise" : ""}] [expr {$flags(-fall) ? "-fall" : ""}]]
      set arrival [expr {$side eq "min" ? $early : $late}]
      set_output_delay {*}$edges -$side -clock $clock [expr {$delay - $arrival}] $ports
    }
  }
}
