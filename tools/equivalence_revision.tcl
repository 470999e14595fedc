foreach {name value} $argv {
  set $name $value
}

source flow/platform.tcl
set work $folder/equivalence
file mkdir $work

# The reference: the revised RTL, with the memories as black boxes compared at their pins and without
# the scan outputs, which only the stitched netlist drives.
foreach lib $cell_libs(SS) {
  read_liberty $lib
}
foreach box $sram_masters {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl {*}[lmap master $sram_masters { string cat models/$master.v }]
remove_ports scan_out
write_reference -findings $work/ref.findings $work/ref.v

# the revised final netlist, its scan outputs turned into inner wires
set file [open $folder/final/$top.v]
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

# The job runs in the revision's folder, its inputs one folder below, with the revision's synthesis
# stages as hints and the scan enable held low.
set file [open $work/job.yaml w]
puts $file "input_paths:
  - \['equivalence/ref.v', 'equivalence/ref.v.boxes'\]
  - \['equivalence/net.v', 'equivalence/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join [lmap lib $cell_libs(SS) { string cat ' $lib ' }] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[clk_core\]
constants: {scan_en: 0}
hints: \['synth/stages'\]
report_json: 'equivalence/report.json'
budget_wall_s: 3600
threads: $threads"
close $file
