# The partitions' timing views carry their inner clock insertion, so the tree builder feeds their
# clock pins that much earlier, and the spine and merge registers at each tap arrive with the
# partition's port registers.
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# The inner insertion of a partition's view at a clock slew, as the view's longest tree path, which is
# that of its latest register; the view gives it as a table over the slew at the clock pin.
proc partition_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $text -> template delays
  regexp [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}] $text -> slews
  set slews [split $slews ,]
  set delays [split $delays ,]
  set at [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
  for {set k 1} {$k < [llength $slews] - 1 && [lindex $slews $k] < $at} {incr k} {}
  lassign [lrange $slews $k-1 $k] x0 x1
  lassign [lrange $delays $k-1 $k] y0 y1
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# the registers that face each partition: its spine stage and its merge stage
set tap_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {^(?:g_spine\[(\d)\]\.u_stage|u_arbiter\.g_stage\[(\d)\])\.} [string map {\\ {}} [$inst getName]] -> spine merge]} {
    dict lappend tap_registers "u_core$spine$merge" [get_pins [$inst getName]/CLK]
  }
}

foreach corner {SS FF} {
  foreach core [lsort [dict keys $tap_registers]] {
    set pins [dict get $tap_registers $core]
    set tap [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / [llength $pins]}]
    set clock_pin [get_pins $core/clk_core]
    set insertion [partition_insertion [lindex $block_libs($corner) 0] [get_property $clock_pin slew_max_rise]]
    set partition [expr {[clock_arrival $clock_pin $corner] + $insertion}]
    puts [format "tap of %s at %s: %d registers at %.1f ps, partition's registers at %.1f ps, %+.1f ps apart" \
      $core $corner [llength $pins] $tap $partition [expr {$partition - $tap}]]
  }
}
