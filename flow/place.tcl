source flow/common.tcl
source flow/scan.tcl

read_timing_views SS
read_db $build_dir/floorplan.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_repair_price $area_per_period

# Sign-off wants a buffer at each port that switches. Outputs leave through the inverter behind each
# flop, which the repairs make a buffer. In the partition (port_buffers 1) every input gets a buffer
# here, and the repairs are told to keep it; at the top (port_buffers late) only the inputs that still
# reach logic after the placement repairs get one, below.
if {$port_buffers eq "1"} {
  buffer_ports -inputs
  keep_port_buffers
}

# A buffer behind each input port whose net reaches a cell other than a buffer; clock ports aside.
# Each stands just inside the core by its port: left to the tool, they gathered at the west end's
# exit and overflowed it. Returns the count.
proc buffer_logic_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [dbu 2.0]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
      -buffer_name input_buffer -net_name input_net
    incr count
  }
  return $count
}

# a first placement gives the chain order
global_placement -density $place_density
stitch_scan_chains $scan_domains $scan_edge

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
if {$port_buffers eq "late"} {
  puts "input buffers: [buffer_logic_inputs $port_buffer_cell]"
  keep_port_buffers
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
