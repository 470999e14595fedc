# The memories take their clock from an early branch (design review DR-10). Their view asks 50 ps of
# hold at every corner, more than a flop's clock to output at FF, so the tree is built for the
# registers alone and each memory then gets a branch of its own from a net of the tree.
set memories [concat {*}[lmap master $sram_masters { instances_of $master }]]
foreach memory $memories {
  [$memory findITerm clk] disconnect
}

build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# the driver of a net, or the output of an instance
proc output_pin {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# every net of the tree, with the arrival at its driver at FF
set block [ord::get_db_block]
set tree {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver [output_pin $net]
  set arrival [expr {$driver eq "" ? 0.0 : [clock_arrival [get_pins [$driver getName]] FF]}]
  lappend tree [list $net $arrival]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend nets [[output_pin $inst] getNet]
    }
  }
}

# Builds a memory's branch: a chain of buffers from a tree net, spread evenly from the net's driver to
# the memory's clock pin, the last one beside the pin. A branch built before is removed first.
proc build_branch {memory net count} {
  global memory_clock_buffer
  set block [ord::get_db_block]
  set name [$memory getName]
  set pin [$memory findITerm clk]
  foreach inst [$block getInsts] {
    if {[string match ${name}_clock_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[string match ${name}_clock_* [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set driver [output_pin $net]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set source_x [$box xMin]
    set source_y [$box yMin]
  } else {
    lassign [$driver getAvgXY] found source_x source_y
  }
  set master [[ord::get_db] findMaster $memory_clock_buffer]
  set feed $net
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [odb::dbInst_create $block $master ${name}_clock_$k]
    $buffer setLocation [expr {round($source_x + $k * ($pin_x - $source_x) / $count)}] \
      [expr {round($source_y + $k * ($pin_y - $source_y) / $count)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_clock_net_$k]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  $pin disconnect
  $pin connect $feed
}

# Each memory gets a branch of its own, tried from every net of the tree's buffers that switches
# before the memory should at FF, with one to three buffers, and kept where the lead is nearest the
# aim at both corners. The aim at SS is the lead at FF scaled as the tree's insertion is, so that a
# branch on long wires, which lead far more at SS than at FF, loses to one on cells. The clock port's
# own net is left out: its long branches slowed the root and the whole tree. A second round chooses
# again with every other branch in place.
set ::clock_tree_built 1
set register_mean(FF) [mean_clock_arrival clk_core FF]
set register_mean(SS) [mean_clock_arrival clk_core SS]
set aim(FF) $memory_clock_lead
set aim(SS) [expr {$memory_clock_lead * $register_mean(SS) / $register_mean(FF)}]
set candidates {}
foreach item $tree {
  lassign $item net arrival
  if {[output_pin $net] ne "" && $arrival < $register_mean(FF) - $aim(FF)} {
    lappend candidates $net
  }
}
foreach memory [concat $memories $memories] {
  set name [$memory getName]
  set best {}
  foreach net $candidates {
    foreach count {1 2 3} {
      build_branch $memory $net $count
      estimate_parasitics -placement
      set miss 0.0
      foreach corner {FF SS} {
        set lead [expr {$register_mean($corner) - [clock_arrival [get_pins $name/clk] $corner]}]
        set miss [expr {max($miss, abs($lead - $aim($corner)) / $aim($corner))}]
      }
      if {$best eq "" || $miss < [lindex $best 2]} {
        set best [list $net $count $miss]
      }
    }
  }
  build_branch $memory {*}[lrange $best 0 1]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_\[0-9\] [$inst getName]]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
}

estimate_parasitics -placement
set register_mean(FF) [mean_clock_arrival clk_core FF]
set register_mean(SS) [mean_clock_arrival clk_core SS]
foreach memory $memories {
  set pin [get_pins [$memory getName]/clk]
  puts [format "memory clock %s: lead %.1f ps at FF, %.1f ps at SS (aims %.1f and %.1f)" [$memory getName] \
    [expr {$register_mean(FF) - [clock_arrival $pin FF]}] [expr {$register_mean(SS) - [clock_arrival $pin SS]}] \
    $aim(FF) $aim(SS)]
}
