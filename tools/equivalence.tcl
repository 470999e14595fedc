foreach {name value} $argv {
  set $name $value
}

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)/$level
set work $build_dir/equivalence
file mkdir $work

# The reference: the RTL as gatesyn ref writes it, with the memories and, at the top, the partition
# as black boxes, compared at their pins, and without the scan outputs, which only the stitched
# netlist drives.
foreach lib $cell_libs(SS) {
  read_liberty $lib
}
foreach box [concat $sram_masters [expr {$level eq "corowa_mtb" ? "mtb_core" : ""}]] {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$rtl {*}[lmap master $sram_masters { string cat models/$master.v }]
remove_ports scan_out
write_reference -findings $work/ref.findings $work/ref.v

# the final netlist, its scan outputs turned into inner wires
set file [open $build_dir/final/$level.v]
set netlist [read $file]
close $file
set header_end [string first ";" $netlist]
set header [string range $netlist 0 $header_end]
regsub {\s*scan_out\s*,} $header {} header
regsub {,\s*scan_out\s*\)} $header {)} header
set body [string range $netlist $header_end+1 end]
regsub {output (\[[0-9]+:[0-9]+\] )?scan_out;} $body {wire \1scan_out;} body
set file [open $work/net.v w]
puts -nonewline $file $header$body
close $file

# The job runs in the level's folder, its inputs one folder below. Each clock is listed, the scan
# enable is held low, and with two clocks the guard against pulses is off, so crossings go unchecked.
set clocks [expr {$level eq "corowa_mtb" ? {clk_core clk_reg} : {clk_core}}]
set file [open $work/job.yaml w]
puts $file "input_paths:
  - \['equivalence/ref.v', 'equivalence/ref.v.boxes'\]
  - \['equivalence/net.v', 'equivalence/ref.v.boxes'\]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: \[[join [lmap lib $cell_libs(SS) { string cat ' $lib ' }] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[[join $clocks {, }]\]
constants: {scan_en: 0}
hints: \['synth/stages'\]
report_json: 'equivalence/report.json'
budget_wall_s: 3600
threads: $threads"
if {[llength $clocks] > 1} {
  puts $file "control_rule: off"
}
close $file
