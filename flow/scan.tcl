# Muxed scan: every DFFHQN becomes the SDFH of the same size and threshold voltage, which keeps D, CLK
# and QN. Flops with an asynchronous reset (the reset synchronizers) have another master and stay, and
# so do those that match the excluded patterns.
proc swap_scan_flops {enable_port excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set kept 0
    foreach pattern $excluded {
      set kept [expr {$kept || [string match $pattern [string map {\\ {}} $name]]}]
    }
    if {$kept} continue
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# centre of an instance as {across depth}: across runs along the edge that holds the scan ports,
# depth grows away from it
proc scan_position {inst edge} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    north { list $x [expr {-$y}] }
    west { list $y $x }
  }
}

# All flops of a domain in one path: strips of 5 um parallel to the port edge, from the edge inwards,
# each crossed in the other direction from the one before.
proc serpentine {insts edge} {
  set strip [dbu 5.0]
  set placed {}
  foreach inst $insts {
    lassign [scan_position $inst $edge] across depth
    set row [expr {$depth / $strip}]
    lappend placed [list $inst $row [expr {$row % 2 ? -$across : $across}]]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 2 $placed]] { lindex $item 0 }
}

# Chain k of n takes every n-th flop of the path, so every chain spans the whole depth with short
# hops. A chain from a scan input goes inwards on its even flops and back on its odd ones, so both
# ends lie near the ports; a chain that follows a driver deep inside (the partitions in series)
# only comes back.
proc order_chain {path index count returning} {
  set members {}
  for {set i $index} {$i < [llength $path]} {incr i $count} {
    lappend members [lindex $path $i]
  }
  if {$returning} {
    return [lreverse $members]
  }
  set out {}
  set back {}
  foreach {first second} $members {
    lappend out $first
    if {$second ne ""} {
      lappend back $second
    }
  }
  concat $out [lreverse $back]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# whether a net carries a tie cell's constant, through port buffers
proc tied {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# removes the tie cell and port buffers left behind a net that nothing reads any more
proc remove_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set input [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Joins the flops of each clock domain into its chains. A chain whose
# scan output is tied starts at its scan input; one whose scan output the netlist already drives (the
# partitions in series) takes the flops behind that driver.
proc stitch_scan_chains {domains edge} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  foreach {clock chains} $domains {
    set path [serpentine [dict get $flops $clock] $edge]
    set count [llength $chains]
    for {set k 0} {$k < $count} {incr k} {
      set chain [lindex $chains $k]
      set port [$block findBTerm "scan_out\[$chain\]"]
      set tail_net [$port getNet]
      set returning [expr {![tied $tail_net]}]
      set net [expr {$returning ? $tail_net : [[$block findBTerm "scan_in\[$chain\]"] getNet]}]
      set members [order_chain $path $k $count $returning]
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
          [$inst findITerm QN] connect $net
        }
      }
      $port disconnect
      $port connect $net
      # the partitions' last link keeps its wires but not the port's name, which the netlist writer
      # would otherwise give to two nets
      if {$returning} {
        $tail_net rename "scan_link_$chain"
      }
      remove_unread $tail_net
      puts "scan chain $chain ($clock): [llength $members] flops"
    }
  }
}
