source flow/flat_design.tcl

# One level and one corner a session, in the functional mode. The derates are removed, so early and
# late arrivals agree and the figures are the tree's own, as in the partition's views.
set level $::env(LEVEL)
set corner $::env(CORNER)
read_level $level $corner
read_constraints $level func
unset_timing_derate

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}

proc clock_pin {inst} {
  get_pins -of_objects $inst -filter "is_clock == 1"
}

# Register clock pins of a clock, with the memories, clock gates and partition views left out, as
# in the sign-off's mean arrival; their instance names with the arrival.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref] || $ref eq "mtb_core"} continue
    dict set arrivals [get_full_name [$pin instance]] [arrival $pin]
  }
  return $arrivals
}

# The partition's inner insertion from its view, min_ or max_clock_tree_path at a clock slew,
# interpolated in the rise table.
proc view_insertion {view kind slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
  if {![regexp $pattern $text -> template delays]} {
    error "no ${kind}_clock_tree_path in $view"
  }
  regexp [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}] $text -> slews
  set slews [split $slews ,]
  set delays [split $delays ,]
  set at [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
  for {set k 1} {$k < [llength $slews] - 1 && [lindex $slews $k] < $at} {incr k} {}
  lassign [lrange $slews $k-1 $k] x0 x1
  lassign [lrange $delays $k-1 $k] y0 y1
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

set figures {}
set report $flat_dir/clock_${level}_$corner.rpt
set handle [open $report w]

# insertion and skew of each clock over its registers
set clocks [expr {$level eq "mtb_core" ? "clk_core" : "clk_core clk_reg"}]
foreach clock $clocks {
  set arrivals($clock) [register_arrivals $clock]
  lassign [summary [dict values $arrivals($clock)]] low high mean
  lappend figures ${clock}_registers [dict size $arrivals($clock)]
  lappend figures ${clock}_insertion_min [format %.1f $low] ${clock}_insertion_max [format %.1f $high]
  lappend figures ${clock}_insertion_mean [format %.1f $mean] ${clock}_skew [format %.1f [expr {$high - $low}]]
  puts $handle [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
    $clock [dict size $arrivals($clock)] $low $high $mean [expr {$high - $low}]]
}
close $handle
report_section $report "Clock skew between registers joined by a path (uncertainty and CRPR included)" {
  {report_clock_skew -setup -digits 1}
  {report_clock_skew -hold -digits 1}
  {report_clock_latency -digits 1}
}
set handle [open $report a]

# each partition's registers, and its memories against them
set blocks [expr {$level eq "mtb_core" ? {{}} : $level eq "flat" ? $partitions : {}}]
set leads {}
foreach block $blocks {
  set prefix [expr {$block eq "" ? "" : "$block/"}]
  set values [dict values [dict filter $arrivals(clk_core) key $prefix*]]
  lassign [summary $values] low high mean
  puts $handle [format "\n%s: %d registers at %.1f to %.1f ps, mean %.1f" \
    [expr {$block eq "" ? "mtb_core" : $block}] [llength $values] $low $high $mean]
  foreach memory [get_cells $prefix* -filter "ref_name =~ fakeram*"] {
    set at [arrival [clock_pin $memory]]
    lappend leads [expr {$mean - $at}]
    puts $handle [format "  %-45s at %.1f ps, %.1f ps ahead of the mean" [get_full_name $memory] $at [expr {$mean - $at}]]
  }
}
if {[llength $leads]} {
  lassign [summary $leads] low high
  lappend figures memory_lead_min [format %.1f $low] memory_lead_max [format %.1f $high]
}

# The registers on each side of every timed path through a partition's pins, its clock and scan
# pins left out. At the top alone the partition's side is its clock pin plus the view's shortest
# and longest inner tree paths.
if {$level ne "mtb_core"} {
  set view $build_root/mtb_core/views/mtb_core_$corner.lib
  set worst 0.0
  foreach partition $partitions {
    set pins {}
    foreach pin [get_pins $partition/*] {
      set name [get_full_name $pin]
      if {$name ne "$partition/clk_core" && ![string match $partition/scan_* $name]} {
        lappend pins $pin
      }
    }
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint]
    set top {}
    set inner {}
    set path_skew 0.0
    foreach path $paths {
      set ends {}
      foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[string match fakeram* [get_property $inst ref_name]]} continue
        if {$name eq $partition} {
          dict set inner $name {}
        } elseif {[string first $partition/ $name] == 0} {
          dict set inner $name [arrival [clock_pin $inst]]
          lappend ends [dict get $inner $name]
        } elseif {![string match u_core* $name]} {
          dict set top $name [arrival [clock_pin $inst]]
          lappend ends [dict get $top $name]
        }
      }
      # the skew that a path between two registers sees, in the flat design
      if {$level eq "flat" && [llength $ends] == 2} {
        set path_skew [expr {max($path_skew, abs([lindex $ends 1] - [lindex $ends 0]))}]
      }
    }
    if {![dict size $top] || ![dict size $inner]} {
      error "no registers across the pins of $partition"
    }
    lassign [summary [dict values $top]] top_low top_high top_mean
    if {$level eq "flat"} {
      lassign [summary [dict values $inner]] inner_low inner_high inner_mean
    } else {
      set clock_pin [get_pins $partition/clk_core]
      set at [arrival $clock_pin]
      set slew [get_property $clock_pin slew_max_rise]
      set inner_low [expr {$at + [view_insertion $view min $slew]}]
      set inner_high [expr {$at + [view_insertion $view max $slew]}]
      set inner_mean [expr {($inner_low + $inner_high) / 2}]
    }
    set skew [expr {max($inner_high - $top_low, $top_high - $inner_low)}]
    set worst [expr {max($worst, $skew)}]
    lappend figures ${partition}_tap_offset [format %.1f [expr {$inner_mean - $top_mean}]]
    lappend figures ${partition}_tap_skew [format %.1f $skew]
    if {$level eq "flat"} {
      lappend figures ${partition}_tap_path_skew [format %.1f $path_skew]
    }
    set own [expr {$level eq "flat" ? "[dict size $inner] of its own" : "its view's tree"}]
    puts $handle [format "\n%s: %d top registers at %.1f to %.1f ps (mean %.1f), %s at %.1f to %.1f ps (mean %.1f)" \
      $partition [dict size $top] $top_low $top_high $top_mean $own $inner_low $inner_high $inner_mean]
    puts $handle [format "  means %+.1f ps apart, at most %.1f ps between a register on each side" \
      [expr {$inner_mean - $top_mean}] $skew]
    if {$level eq "flat"} {
      puts $handle [format "  at most %.1f ps between the two ends of a path" $path_skew]
    }
  }
  lappend figures tap_skew_max [format %.1f $worst]
}
close $handle

write_figures $flat_dir/clock_${level}_$corner.txt $figures
puts $figures
