source flow/common.tcl

read_corner_views {SS FF}
read_db $build_dir/$final_source.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Both modes hold the scan enable by case analysis, and the repairs skip constant nets, so its buffer
# tree is measured here without it, on extracted wires. A net over a limit gets a strong buffer by its
# driver and is routed again; sign-off checks those limits in every mode.
proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -scenes SS
  }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] {}
    }
  }
  dict keys $nets
}

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
unset_case_analysis [get_ports $scan_enable]
extract_for_timing
set slow_nets [limit_violations]
puts "nets over a limit with the scan enable free: [llength $slow_nets]"
if {[llength $slow_nets]} {
  global_route -start_incremental
  set touched {}
  foreach name $slow_nets {
    set driver [[get_pins -of_objects [get_nets $name] -filter "direction == output"] instance]
    set location [lmap value [[sta::sta_to_db_inst $driver] getLocation] { um $value }]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx12f_ASAP7_75t_R -location $location \
      -buffer_name scan_enable_buffer -net_name scan_enable_net]
    lappend touched $name [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
    puts "$name: [get_full_name $buffer] by [get_full_name $driver]"
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/final_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_for_timing
  set left [limit_violations]
  if {[llength $left]} {
    error "still over a limit with the scan enable free: [join $left {, }]"
  }
}
read_sdc $sdc

filler_placement $fill_cells
global_connect
check_placement

set checks $build_dir/final_checks.txt
file delete $checks

# router rules on the filled layout, wires and fill together
drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
write_check router_violations [regexp -all {violation type:} [read $report]]
close $report
write_check wiring_faults [count_wiring_faults]

# nets with two pins or more and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
write_check unrouted_nets $unrouted

# macros and partitions: fixed, inside the die, on the grid and clear of each other
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set fault [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
    || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
    || [$box xMin] % $grid || [$box yMin] % $grid}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set fault 1
    }
  }
  if {$fault} {
    puts "illegal macro: [$inst getName]"
    incr illegal
  }
}
write_check illegal_macros $illegal

# supply pins on no net, and each supply net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
write_check unconnected_supply_pins $unconnected

# threshold voltages: SLVT's share of the cells, fill and taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $physical_cells} continue
  incr cells
  incr slvt [string match *_ASAP7_75t_SL [$master getName]]
}
write_check slvt_percent [format %.1f [expr {100.0 * $slvt / $cells}]]
foreach net {VDD VSS} {
  write_check open_grid_$net [catch {check_power_grid -net $net -error_file $build_dir/grid_$net.rpt}]
}

# the database and its DEF before extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/final.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# the views that the GDS and the pictures read with the DEF
set lef_list [open $final_dir/lef.list w]
puts $lef_list [join [concat $tech_lef $cell_lefs $sram_lefs $block_lefs] \n]
close $lef_list

extract_for_timing
write_spef $final_dir/$design.spef
report_stage final
foreach command {{report_clock_latency} {report_clock_skew} {report_clock_skew -hold}} {
  tee -quiet -append -file $build_dir/final.rpt $command
}
