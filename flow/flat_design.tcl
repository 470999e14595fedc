source flow/platform.tcl

set build_root $::env(BUILD_DIR)
set flat_dir $build_root/flat
file mkdir $flat_dir
set_thread_count $::env(THREADS)

set partitions {u_core0 u_core1 u_core2 u_core3 u_core4 u_core5}
set partition_final $build_root/mtb_core/final
set top_final $build_root/corowa_mtb/final

# A level is read from its final netlist and SPEF, linked from Liberty alone: mtb_core by itself,
# corowa_mtb with the partition as its timing view, or flat, with the six partitions as netlists.
proc read_level {level corner} {
  global cell_libs sram_libs partitions partition_final top_final build_root
  foreach lib [concat $cell_libs($corner) $sram_libs] {
    read_liberty $lib
  }
  switch $level {
    mtb_core {
      read_verilog $partition_final/mtb_core.v
      link_design -hier mtb_core
      read_spef $partition_final/mtb_core.spef
      return
    }
    corowa_mtb {
      read_liberty $build_root/mtb_core/views/mtb_core_$corner.lib
    }
    flat {
      read_verilog $partition_final/mtb_core.v
    }
    default {
      error "no level $level"
    }
  }
  read_verilog $top_final/corowa_mtb.v
  link_design -hier corowa_mtb
  read_spef $top_final/corowa_mtb.spef
  if {$level eq "flat"} {
    foreach partition $partitions {
      read_spef -path $partition $partition_final/mtb_core.spef
    }
  }
}

# The SPEF goes in first, so that the mean clock arrival that the SDC takes for the port budgets
# is that of the extracted tree.
proc read_constraints {level mode} {
  set design [expr {$level eq "mtb_core" ? "mtb_core" : "corowa_mtb"}]
  set ::clock_tree_built 1
  with_output_to_variable messages {
    read_sdc constraints/$design.$mode.sdc
  }
  puts $messages
  return $messages
}

# Nets that drive a load and miss some or all of their parasitics. Outputs that drive nothing
# (the adders' unused carries) have no net in the SPEF and are not counted.
proc unannotated_nets {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    # the loads of a net that crosses the hierarchy, which get_pins sees only on its own level
    with_output_to_variable net_text {
      report_net $net
    }
    if {[regexp {Number of loads: ([0-9]+)} $net_text -> loads] && $loads > 0} {
      lappend missing $name
    }
  }
  return $missing
}

proc write_figures {file figures} {
  set handle [open $file w]
  foreach {name value} $figures {
    puts $handle "$name $value"
  }
  close $handle
}

# a titled section of a report, from commands run in the caller's scope
proc report_section {report title commands} {
  set handle [open $report a]
  puts $handle "\n$title\n"
  foreach command $commands {
    uplevel 1 [list with_output_to_variable ::report_text $command]
    puts $handle $::report_text
  }
  close $handle
}
