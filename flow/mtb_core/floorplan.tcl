set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# memories by master
set tiles [instances_of fakeram_256x64]
set pending [instances_of fakeram7_64x256]
set constants [instances_of fakeram7_128x64]
proc master_size {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [master_size [lindex $tiles 0]] tile_width tile_height
lassign [master_size $pending] pending_width pending_height
lassign [master_size $constants] constants_width constants_height

# Outline: the frozen width and the height of the block's rows. The tiles stand in a column on the
# west edge, u_pending and u_rc in one on the east edge, pin faces towards the middle.
set height [expr {2 * round($outline_height / $row_height / 2) * $row_height}]
set width $outline_width
set west_column [union_area [list \
  [list 0 0 [expr {$tile_width + $halo_x}] [expr {2 * $tile_height + $memory_gap + $halo_y}]]]]
set east_column [union_area [list \
  [list 0 0 [expr {$pending_width + $halo_x}] [expr {$pending_height + $halo_y}]] \
  [list 0 $pending_height [expr {$constants_width + $halo_x}] \
    [expr {$pending_height + $memory_gap + $constants_height + $halo_y}]]]]
set cell_area [standard_cell_area]

# The rows stop a little short of the outline, or their rails and the straps would become supply
# pins on every edge; the partition's supply pins are on M6 alone.
set margin_x [expr {4 * $site_width}]
set margin_y [expr {2 * $row_height}]
set free_rows [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $west_column - $east_column}]
puts [format "outline %.3f x %.3f um: cells %.0f um2, %.1f%% of the rows that the memories and halos leave" \
  $width $height $cell_area [expr {100.0 * $cell_area / $free_rows}]]

initialize_floorplan -die_area [list 0 0 $width $height] -site $site \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Memories flush with the outline. Stacked ones keep a gap of whole M4 tracks, since pins at the
# edge of one face the obstruction of the other closer than the M4 spacing, which the router can't
# mend, and pins off the tracks can't be reached.
place_block [lindex $tiles 0] 0 0 MY
place_block [lindex $tiles 1] 0 [expr {$tile_height + $memory_gap}] MY
place_block $pending [expr {$width - $pending_width}] 0 R0
place_block $constants [expr {$width - $constants_width}] [expr {$pending_height + $memory_gap}] R0

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $halo_x -halo_width_y $halo_y

# power: M1 and M2 rails, M5 and M6 straps, supply pins on M6; the memories' M4 rails join the M5 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -macro -cells $sram_masters -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# The issue select is one group in the middle, between the memory columns, where the lanes' operand
# multiplexers sit. Its box leaves room for the late change at the target utilization.
set issue_area 0.0
foreach inst [$block getInsts] {
  if {[string first $issue_prefix [string map {\\ {}} [$inst getName]]] == 0} {
    set master [$inst getMaster]
    set issue_area [expr {$issue_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set flop_area [expr {[um [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height}]
set mean_area [expr {$cell_area / [llength [get_cells *]]}]
set late_area [expr {$late_change_cells * $mean_area + $late_change_flops * $flop_area}]
set side [expr {sqrt(($issue_area + $late_area) / $target_utilization)}]
set centre_x [expr {($tile_width + $width - $pending_width) / 2}]
set centre_y [expr {$height / 2}]
set issue_box [list [expr {$centre_x - $side / 2}] [expr {$centre_y - $side / 2}] \
  [expr {$centre_x + $side / 2}] [expr {$centre_y + $side / 2}]]
set members [guide issue_select $issue_box [list $issue_prefix]]
puts [format "issue select: %d cells, %.0f um2 and %.0f um2 for the late change in %.1f um square" \
  $members $issue_area $late_area $side]

# Pins on the north edge, each interface on its own stretch in order from west to east. The clock
# enters near the middle, so that the tree reaches the memories at both edges early enough for
# their lead.
set interfaces {in_* cfg_* credit_* {clk_core rst_core_sync} stat_* node_* scan_*}
set groups [lmap pattern $interfaces { lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }] }]
set pin_count [llength [concat {*}$groups]]
set share [expr {($width - 20.0 - 3.0 * [llength $groups]) / $pin_count}]
set x 10.0
foreach group $groups {
  set stretch [expr {3.0 + $share * [llength $group]}]
  set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $x [expr {$x + $stretch}]]
  set x [expr {$x + $stretch}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
