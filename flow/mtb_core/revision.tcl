source flow/common.tcl
source tools/revision_hooks.tcl

# the routed base partition, with its fill taken out again
set base_dir $::env(BUILD_DIR)/mtb_core
read_corner_views {SS FF}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_repair_price $area_per_period
set block [ord::get_db_block]
set db [ord::get_db]
lassign [split $signal_layers -] bottom_layer top_layer
remove_fillers

# The database escapes the brackets of flattened names and keeps those of bus bits; the edit list
# writes both plainly.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driver_of $net] ne "")}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every placed cell outside the dictionary of names is locked, so that steps in between move only
# those; returns the locked cells for release.
proc hold_others {names} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The nets lose their wires and are routed again, with the global routes of the session that
# global_route -start_incremental opened.
proc route_again {names} {
  global block build_dir bottom_layer top_layer
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_antennas -report_file $build_dir/antenna.rpt
  puts "nets routed again: [llength [lsort -unique $names]]"
}

# the net that an edit names: new, kept from the layout, behind a register or memory pin, or behind an
# input port and its buffer
set new_nets [dict create]
set new_cells {}
set touched {}
proc edit_net {kind args} {
  global block db new_nets new_cells touched
  switch $kind {
    new {
      set name [lindex $args 0]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    net {
      set net [find_net [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_out_[llength $touched]]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set buffer [expr {[loads_of $net] == 1 ? [lindex [lmap iterm [$net getITerms] { $iterm getInst }] 0] : ""}]
      if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
    constant {
      set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[llength $new_cells]]
      lappend new_cells $tie
      set net [odb::dbNet_create $block eco_tie_[llength $new_cells]]
      [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
    }
  }
  if {$net eq "NULL"} {
    error "edit names a net that the layout lacks: $kind $args"
  }
  lappend touched [$net getName]
  return $net
}

# Edits: the revision's synthesis against the routed netlist, by scripts/eco_cones.py. Changed
# registers keep their cell and place and take a new D; new ones come in as scan flops.
global_route -start_incremental
set new_registers {}
set lost {}
set file [open $build_dir/edits.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    register {
      lassign $line - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
      lappend new_registers $inst
      lappend new_cells $inst
    }
    cell {
      lassign $line - name master
      lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    connect {
      lassign $line - name pin
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend lost [$old getName]
        lappend touched [$old getName]
      }
      $iterm connect [edit_net {*}[lrange $line 3 end]]
    }
  }
}
close $file
puts "edits: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] other cells added"

# Dead gates: the old cones of the changed registers, as far as nothing else reads them. Storage, tie
# cells and clock nets stay.
proc dead_driver {name} {
  set net [find_net $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads_of $net] > 0} {
    return ""
  }
  set inst [driver_of $net]
  if {$inst eq "" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|TIE)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      return ""
    }
  }
  return $inst
}

set removed 0
while {[llength $lost]} {
  set inst [dead_driver [lindex $lost end]]
  set lost [lrange $lost 0 end-1]
  if {$inst eq ""} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend lost [$net getName]
      lappend touched [$net getName]
    }
  }
  puts "removed: [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "dead gates removed: $removed"

# Placement: each new cell starts at the mean of the cells that it connects to, inside the issue
# select's box, and only new cells move when the rows are legalized.
set group [$block findGroup issue_select]
set box [lindex [[$group getRegion] getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_left box_bottom box_right box_top
foreach inst $new_cells {
  $inst setLocation [expr {($box_left + $box_right) / 2}] [expr {($box_bottom + $box_top) / 2}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [$other getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} continue
    set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], $box_left), $box_right - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $box_bottom), $box_top - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held [hold_others $new_names]
detailed_placement
release $held
check_placement

# New flops join the clock leaf and scan enable of the nearest issue select register whose leaf has
# taken fewer than two of them, so no leaf buffer sees much more load.
set issue_registers {}
foreach inst [$block getInsts] {
  if {[string first $issue_prefix [string map {\\ {}} [$inst getName]]] == 0 && [string match SDFH* [[$inst getMaster] getName]]
      && $inst ni $new_registers} {
    lappend issue_registers $inst
  }
}
set leaf_load [dict create]
foreach inst $new_registers {
  lassign [centre $inst] x y
  set ranked [lsort -real -index 0 [lmap other $issue_registers {
    lassign [centre $other] ox oy
    list [expr {hypot($ox - $x, $oy - $y)}] $other
  }]]
  foreach item $ranked {
    set neighbour [lindex $item 1]
    set leaf [[$neighbour findITerm CLK] getNet]
    if {![dict exists $leaf_load [$leaf getName]] || [dict get $leaf_load [$leaf getName]] < 2} break
  }
  dict incr leaf_load [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend touched [$leaf getName] [[[$neighbour findITerm SE] getNet] getName]
  puts "[$inst getName]: clock [$leaf getName], beside [$neighbour getName]"
}

# Scan: the new flops go into the chain just ahead of the issue select register nearest to them, in
# order of distance from it, so the chain keeps its clock domain and its ports.
if {[llength $new_registers]} {
  lassign [centre [lindex $new_registers 0]] x y
  set next [lindex [lsort -real -index 0 [lmap other $issue_registers {
    lassign [centre $other] ox oy
    list [expr {hypot($ox - $x, $oy - $y)}] $other
  }]] 0 1]
  set net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  lappend touched [$net getName]
  lassign [centre $next] nx ny
  set order [lreverse [lmap item [lsort -real -index 0 [lmap inst $new_registers {
    lassign [centre $inst] ix iy
    list [expr {hypot($ix - $nx, $iy - $ny)}] $inst
  }]] { lindex $item 1 }]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    lappend touched [$net getName]
  }
  [$next findITerm SI] connect $net
  puts "scan: [llength $order] flops ahead of [$next getName]"
}

# chain lengths, traced from each scan output through buffers and inverters, for the scan test
proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops 0
  while {![llength [lmap bterm [$net getBTerms] { expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]} }]]} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      error "$port: chain ends on an undriven net [$net getName]"
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "$port: chain runs through [$inst getName] ($master)"
    }
  }
  return $flops
}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]} }]] {
  regexp {\[([0-9]+)\]} $bterm -> chain
  puts "scan chain $chain (clk_core): [trace_chain $bterm] flops"
}

# routing of every net whose pins changed
route_again $touched
extract_for_timing
puts "after the edits:"
report_corner_slacks

# Setup and hold repair on the extracted wires. New cells may change freely, and existing logic may be
# resized in place, since the new loads on the nets that the edits took from the layout slow their
# drivers. Storage, macros and the clock tree are held, the repair moves no cell, and every unchanged
# cell is locked when the rows are legalized again, so that only new and resized cells move. The changed
# cells' nets are routed again after each round.
set repair_rounds 3
foreach inst [$block getInsts] {
  set original([$inst getName]) [[$inst getMaster] getName]
}
for {set round 1} {$round <= $repair_rounds && ([sta::worst_slack -max] < $groute_setup_margin
    || [sta::worst_slack -min] < 0)} {incr round} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $new_names [$inst getName]]
        && ([$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG)} [$master getName]] || [on_clock_net $inst])} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    set location([$inst getName]) [$inst getLocation]
  }
  global_route -start_incremental
  repair_setup_in_place $groute_setup_margin
  repair_missed_hold $hold_margin
  set changed [dict create]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {![info exists original($name)]} {
      dict set new_names $name 1
    }
    if {[dict exists $new_names $name] || [[$inst getMaster] getName] ne $original($name)} {
      dict set changed $name $inst
    }
  }

  # The repair's own legalization can push an unchanged neighbour of a resized cell aside, flops
  # included. Each goes back to its place, and the rows are legalized around it below.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [info exists location($name)] && [$inst getLocation] ne $location($name)} {
      $inst setLocation {*}$location($name)
      puts "put back: $name"
    }
  }
  set held [hold_others $changed]
  detailed_placement
  release $held
  check_placement
  set names {}
  foreach inst [dict values $changed] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  route_again $names
  extract_for_timing
  puts "after repair round $round:"
  report_corner_slacks
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_names $name] && [[$inst getMaster] getName] ne $original($name)} {
    incr resized
  }
}
puts "repair: [expr {[dict size $new_names] - [llength $new_cells]}] cells added, $resized existing cells resized"

report_stage route
save_stage route
