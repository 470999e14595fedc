source flow/platform.tcl
source tools/sdc_messages.tcl

# A fresh session for one mode and one corner, with that corner's views and the written netlist alone,
# and no project procedure that the SDC could lean on.
set design $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views/$::env(REVISION)
set sdc_file $views/${design}_$mode.sdc
set_thread_count $::env(THREADS)

foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach lib [glob $::env(BLOCK_VIEWS)/*_$corner.lib] {
    read_liberty $lib
  }
}
read_verilog $views/$design.v
link_design $design

set file [open $sdc_file]
set sourced [regexp -all -line {^\s*source\s} [read $file]]
close $file

with_output_to_variable messages {
  set failed [catch {read_sdc $sdc_file} result]
}
if {$failed} {
  append messages "\nerror: $result"
}
puts $messages

set warnings [regexp -all -nocase -line {warning|error} $messages]
set unmatched [count_unmatched $messages]
puts "$sdc_file at $corner: source commands $sourced, warnings and errors $warnings, unmatched names $unmatched"
if {$failed || $sourced || $warnings || $unmatched} {
  exit 1
}
