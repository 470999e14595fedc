source flow/common.tcl

read_corner_views {SS FF}
read_db $build_dir/place.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_repair_price $area_per_period

# the tree is routed on the upper layers, so its wires are estimated on M5, not at the platform's mean
set_wire_rc -clock -layer M5

# Guides that only global placement needs are dropped before the tree. Clock and repair buffers join
# no group, so a guide would push them out of its box, away from the cells that they drive.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] in $released_guides} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] in $released_guides} {
    odb::dbRegion_destroy $region
  }
}

source flow/$level/clock.tcl

# hold misses at one corner, those at memory pins apart
proc report_hold_endpoints {corner} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end
  }
  set all 0
  set memory 0
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)" $line]} {
      incr all
      if {[string match "*(fakeram*" $line]} {
        incr memory
      }
    }
  }
  puts "hold at $corner: $all endpoints under 0, $memory of them at memory pins"
}

# port budgets are taken against the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
puts "before repair:"
report_corner_slacks
report_hold_endpoints FF

repair_timing -setup -setup_margin $cts_setup_margin
limit_slvt $slvt_share $slvt_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
puts "after repair:"
report_corner_slacks
report_stage cts
foreach command {{report_clock_latency} {report_clock_skew} {report_clock_skew -hold}} {
  tee -quiet -append -file $build_dir/cts.rpt $command
}
save_stage cts
