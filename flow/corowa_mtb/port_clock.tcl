source flow/flat_design.tcl

# The partition's port registers against its clock pin, from its own routed netlist and extraction,
# one corner a session. The top's clock correction aims at these rather than at the view's longest
# tree path, which belongs to registers deep inside the partition.
set corner $::env(CORNER)
read_level mtb_core $corner

# without the ports' driving cells, as in the partition's views; the top's tree drives the pin
set ::skip_port_drivers 1
read_constraints mtb_core func
unset_timing_derate

# a clock pin slew as the top's partition pins see it
set_input_transition 20 [get_ports clk_core]

set pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk_core" && ![string match scan_* $name]} {
    lappend pins $port
  }
}
set paths [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
  -endpoint_path_count 10 -unique_paths_to_endpoint]
set registers {}
foreach path $paths {
  foreach end {startpoint endpoint} {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    if {[string match fakeram* [get_property $inst ref_name]]} continue
    set clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"]
    dict set registers [get_full_name $inst] [expr {[get_property $clock_pin arrival_max_rise] - [get_property [get_ports clk_core] arrival_max_rise]}]
  }
}
if {![dict size $registers]} {
  error "no registers at the partition's ports"
}

set values [dict values $registers]
set figures [list port_registers [llength $values] \
  port_insertion_min [format %.2f [tcl::mathfunc::min {*}$values]] \
  port_insertion_max [format %.2f [tcl::mathfunc::max {*}$values]] \
  port_insertion_mean [format %.2f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]]
write_figures $::env(BUILD_DIR)/corowa_mtb/port_clock_$corner.txt $figures
puts $figures
