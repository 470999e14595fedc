source flow/common.tcl
source tools/sdc_messages.tcl

# one mode a session, on the final layout and its extracted wires
set mode $::env(MODE)
read_corner_views {SS FF}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# The parasitics come first, as in sign-off: the port budgets are taken against the register nearest
# the mean clock arrival, which the extracted tree decides.
read_spef $build_dir/final/$design.spef
with_output_to_variable messages {
  read_sdc constraints/$design.$mode.sdc
}
puts $messages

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

foreach scene [sta::scenes] {
  set corner [$scene name]
  write_check setup_$corner [format %.2f [sta::worst_slack -max -scene $corner]]
  write_check hold_$corner [format %.2f [sta::worst_slack -min -scene $corner]]
}

set report $build_dir/check_$mode.rpt
file delete $report
foreach command {
  {report_corner_slacks}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay min -group_path_count 10 -format end}
  {report_checks -path_delay max}
  {report_checks -path_delay min}
} {
  tee -quiet -append -file $report $command
}
