source flow/common.tcl
source tools/sdc_messages.tcl

# one mode a session, on the final layout and its extracted wires
set mode $::env(MODE)
read_corner_views {SS FF}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# The parasitics come first, as in sign-off: the port budgets are taken against the register nearest
# the mean clock arrival, which the extracted tree decides. Output delays against a reference pin
# are kept as the SDC gives them, to be timed again below.
read_spef $build_dir/final/$design.spef
set referenced_outputs {}
proc referenced_output {args} {
  if {"-reference_pin" in $args} {
    lappend ::referenced_outputs $args
  }
  sdc_output_delay {*}$args
}
rename set_output_delay sdc_output_delay
interp alias {} set_output_delay {} referenced_output
with_output_to_variable messages {
  read_sdc constraints/$design.$mode.sdc
}
interp alias {} set_output_delay {}
rename sdc_output_delay set_output_delay
puts $messages

# Sign-off times an output against the reference pin's own clock arrival, the late one for setup
# and the early one for hold, with no credit for the clock path that the two share. The router's
# timer takes the early arrival with that credit for setup, and the late one for hold, which read
# node_data 24 ps short of sign-off at SS. So at each corner the output delays are set again against
# the ideal clock edge, less the reference pin's arrival at that corner; hold first, so that the
# early value never lies above the late one.
proc reference_arrival {clock pin corner side} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] at $corner"
  }
  expr {$side eq "min" ? $early : $late}
}

proc time_outputs_at {corner} {
  foreach side {min max} {
    foreach call $::referenced_outputs {
      set words $call
      array unset keys
      set names {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
      array set flags [concat {*}[lmap name $names { list $name 0 }]]
      sta::parse_key_args set_output_delay words keys {-clock -reference_pin} flags $names
      if {$flags(-clock_fall) || $flags(-add_delay)} {
        error "no timing again for set_output_delay $call"
      }
      if {($side eq "min" && $flags(-max)) || ($side eq "max" && $flags(-min))} continue
      lassign $words delay ports
      set edges [concat [expr {$flags(-rise) ? "-rise" : ""}] [expr {$flags(-fall) ? "-fall" : ""}]]
      set arrival [reference_arrival $keys(-clock) $keys(-reference_pin) $corner $side]
      set_output_delay {*}$edges -$side -clock $keys(-clock) [expr {$delay - $arrival}] $ports
    }
  }
}

set checks $build_dir/checks_$mode.txt
file delete $checks
write_check unmatched_constraints [count_unmatched $messages]

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
puts $text
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $text -> unconstrained
write_check unconstrained_endpoints $unconstrained

set report $build_dir/check_$mode.rpt
file delete $report
foreach scene [sta::scenes] {
  set corner [$scene name]
  time_outputs_at $corner
  write_check setup_$corner [format %.2f [sta::worst_slack -max -scene $corner]]
  write_check hold_$corner [format %.2f [sta::worst_slack -min -scene $corner]]
  foreach command [list \
    [list puts [format "corner %s: setup %.2f hold %.2f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]] \
    "report_checks -corner $corner -path_delay max -group_path_count 10 -format end" \
    "report_checks -corner $corner -path_delay min -group_path_count 10 -format end" \
    "report_checks -corner $corner -path_delay max" \
    "report_checks -corner $corner -path_delay min"] {
    tee -quiet -append -file $report $command
  }
}
