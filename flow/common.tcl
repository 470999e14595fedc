source flow/platform.tcl
source tools/layout_hooks.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
file mkdir $build_dir
set_thread_count $::env(THREADS)

# block views of hardened partitions, filled in by the level's setup
set block_lefs {}
array set block_libs {SS {} TT {} FF {}}
source flow/$level/setup.tcl

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lefs block_lefs
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef -library $lef
  }
}

proc read_timing_views {corner} {
  global cell_libs sram_libs block_libs
  foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
    read_liberty $lib
  }
}

# the slow and fast corners in one session, for repairs that see both
proc read_corner_views {corners} {
  global cell_libs sram_libs block_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# one figure a line, for the flow's own checks
proc write_check {name value} {
  global checks
  set file [open $checks a]
  puts $file "$name $value"
  close $file
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# a macro or partition at a fixed place, which may lie outside the rows
proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Holds the cells whose names start with one of the prefixes (their module's path) inside a box;
# returns their count.
proc guide {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  return $members
}

# instances of one master, in the order of their names
proc instances_of {master_name} {
  set cells [lmap cell [get_cells -hierarchical -filter "ref_name == $master_name"] { list [get_full_name $cell] $cell }]
  lmap item [lsort -dictionary -index 0 $cells] { sta::sta_to_db_inst [lindex $item 1] }
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# area covered by a set of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

proc report_stage {name} {
  global build_dir
  set report $build_dir/$name.rpt
  file delete $report
  foreach command {
    {report_tns}
    {report_wns}
    {report_worst_slack -max}
    {report_tns -min}
    {report_worst_slack -min}
    {report_corner_slacks}
    {report_design_area}
    {report_cell_mix}
    {report_check_types -max_slew -max_capacitance -max_fanout}
    {report_checks -path_delay max -group_path_count 10 -format end}
    {report_checks -path_delay max -fields {slew cap fanout}}
    {report_checks -path_delay min -group_path_count 10 -format end}
  } {
    tee -quiet -append -file $report $command
  }
}

# standard cells by threshold voltage, taps and fill left out
proc report_cell_mix {} {
  array set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL)}]
  puts [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $total $count(L) $count(R) $count(SL) \
    [expr {100.0 * $count(SL) / max($total, 1)}]]
}

proc report_corner_slacks {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "corner %s: setup %.2f hold %.2f" $name [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  puts "endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

# whether an instance drives a clock net, as the cells of a tree do
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swaps SLVT cells for their LVT twins, those with the most setup slack first, until SLVT cells are
# at most the given share of the cells. Rounds are small and timed again, since swaps on one path
# add up, and a cell whose slack is under the margin keeps its SLVT, as do the clock trees.
proc limit_slvt {share margin} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 40} {incr round} {
    set cells 0
    set slvt {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]] && ![$inst isDoNotTouch] && ![on_clock_net $inst]} {
        lappend slvt $inst
      }
    }
    set excess [expr {[llength $slvt] - int($share * $cells)}]
    if {$excess <= 0} break
    set ranked {}
    foreach inst $slvt {
      set outputs [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
      set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
      if {$slack > $margin} {
        lappend ranked [list $slack $inst]
      }
    }
    if {![llength $ranked]} break
    set count [expr {min($excess, 500)}]
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 $count-1] {
      set inst [lindex $item 1]
      regsub {_SL$} [[$inst getMaster] getName] {_L} twin
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
  }
  puts "slvt: [llength $slvt] of $cells cells after $round rounds"
}
