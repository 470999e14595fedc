source flow/flat_design.tcl
source flow/flat_ports.tcl
source tools/sdc_messages.tcl

# one mode and one corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
read_level flat $corner

# The SDC counts the port budgets from the register nearest the mean clock arrival of the registers
# that it sees, which flat are mostly the partitions'. The top's own timing sees only its own
# registers, so flat takes the register that the top takes (flow/flat_reference.tcl).
set handle [open $flat_dir/reference_${mode}_$corner.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line clock name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference pin $name of $clock not found"
  }
  dict set reference_pins $clock $pin
}
close $handle
set messages [read_referenced_constraints flat $mode]
dict for {clock name} [taken_references] {
  if {![dict exists $reference_pins $clock]} {
    error "no reference pin of the top for $clock"
  }
  puts "port budgets of $clock against $name"
}
time_referenced_outputs

set missing [unannotated_nets]
puts "nets without parasitics: [llength $missing] $missing"

# Paths fall in four classes, each with its own figures: those that start or end at a port of the
# top, those through a pin of a partition, those inside one partition and those between registers
# of the top. A path can be in two classes.
set boundary [get_pins -of_objects [get_cells $partitions]]
set top_cells [get_cells * -filter "ref_name != mtb_core"]

proc worst_slack_of {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc class_paths {class delay args} {
  global boundary top_cells partitions
  set options [list -path_delay $delay -sort_by_slack {*}$args]
  switch $class {
    ports {
      concat [find_timing_paths -from [all_inputs] {*}$options] [find_timing_paths -to [all_outputs] {*}$options]
    }
    boundary {
      find_timing_paths -through $boundary {*}$options
    }
    partition {
      set paths {}
      foreach partition $partitions {
        set cells [get_cells $partition/*]
        lappend paths {*}[find_timing_paths -from $cells -to $cells {*}$options]
      }
      return $paths
    }
    top {
      find_timing_paths -from $top_cells -to $top_cells {*}$options
    }
  }
}

set figures [list unmatched_constraints [count_unmatched $messages] unannotated_nets [llength $missing]]
foreach {side delay} {setup max hold min} {
  lappend figures ${side}_wns [format %.2f [sta::worst_slack -$delay]]
  lappend figures ${side}_tns [format %.2f [sta::total_negative_slack -$delay]]
  lappend figures ${side}_violations [sta::endpoint_violation_count $delay]
  foreach class {ports boundary partition top} {
    lappend figures ${class}_${side}_wns [worst_slack_of [class_paths $class $delay -group_path_count 1]]
    lappend figures ${class}_${side}_violations \
      [llength [class_paths $class $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  }
}
write_figures $flat_dir/flat_${mode}_$corner.txt $figures
puts $figures

set report $flat_dir/flat_${mode}_$corner.rpt
file delete $report
report_section $report "Worst paths" {
  {report_tns}
  {report_tns -min}
  {report_wns}
  {report_worst_slack -min}
  {report_checks -path_delay max -group_path_count 20 -format end}
  {report_checks -path_delay min -group_path_count 20 -format end}
  {report_checks -path_delay max -fields {slew cap fanout} -digits 2}
  {report_checks -path_delay min -fields {slew cap fanout} -digits 2}
}
report_section $report "Paths across the partition boundary" {
  {report_checks -through $boundary -path_delay max -group_path_count 20 -format end}
  {report_checks -through $boundary -path_delay min -group_path_count 20 -format end}
  {report_checks -through $boundary -path_delay max -fields {slew cap fanout} -digits 2}
  {report_checks -through $boundary -path_delay min -fields {slew cap fanout} -digits 2}
}
set handle [open $report a]
puts $handle "\nNets without parasitics\n"
puts $handle [join $missing \n]
close $handle
