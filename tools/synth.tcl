foreach {name value} [dict merge {blackbox {} libs {} threads 8} $argv] {
  set $name $value
}

source flow/platform.tcl
set_thread_count $threads

# slow corner, every threshold voltage; macros last
foreach lib [concat $cell_libs(SS) $sram_libs $libs] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs

# cells carry their module's path in the flat netlist, for the floorplan's groups
set_keep_hierarchy -all -across

# registers as written, each holding the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $blackbox {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl

read_sdc -read_dir /opt/signoff $sdc
# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort medium -stages $stages

file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat -paths $netlist
