source flow/platform.tcl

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
    {report_design_area}
    {report_cell_mix}
    {report_check_types -max_slew -max_capacitance -max_fanout}
    {report_checks -path_delay max -group_path_count 10 -format end}
    {report_checks -path_delay max -fields {slew cap fanout}}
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
