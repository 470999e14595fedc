set row_height 0.27
set site_width 0.054

# Outline: the partitions stand in one row on the south edge, east of the west end and with a channel
# between them, under the north strip. Rows stop a halo short of each partition, so the channels hold
# no cells and every row keeps its taps.
set cores [instances_of mtb_core]
set partition [[lindex $cores 0] getMaster]
set core_width [um [$partition getWidth]]
set core_height [um [$partition getHeight]]
set width [expr {$west_end + [llength $cores] * ($core_width + $channel)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil(($core_height + $channel + $north_strip) / $row_height / 2) * 2 * $row_height}]
puts [format "outline %.3f x %.3f um, partitions %.3f x %.3f um" $width $height $core_width $core_height]

# as in the partition, the rows stop short of the outline so that the supply pins stay on M9
set margin_x [expr {4 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -site $site \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Each partition starts on a whole number of M5 pitches, so that its pins on M5 stand on the top's
# tracks as on its own; the channels grow by a few nanometres for it.
set pitch [um [[[ord::get_db_tech] findLayer M5] getPitch]]
set x $west_end
foreach core $cores {
  place_block $core [expr {ceil($x / $pitch - 1e-6) * $pitch}] 0 R0
  set x [expr {$x + $core_width + $channel}]
}

# the strip's entrance at the west end keeps no cells, so that the nets out of the west end have its tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entrance [odb::dbBlockage_create $block [expr {int(($west_end - 6.0) * $dbu)}] [expr {int(($core_height + $halo_y + 1.0) * $dbu)}] \
  [expr {int(($west_end + 4.0) * $dbu)}] [expr {int($height * $dbu)}]]
$entrance setSoft

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Power: rails on M1 and M2, M5 and M6 straps over the top's own cells, M7 straps over everything,
# and an M8 and M9 mesh with the supply pins on M9. The partitions join the M7 straps from their M6
# pins. The top's cells are fed from M7 through the M6 straps; a stack from M5 straight to M8 draws
# M6 as tall as the M8 strap, past the M6 width limit, and V6 cuts closer than their spacing rule.
#
# Each partition draws about 100 mA, and the static drop analysis joins a hard block's supply at the
# middle of each of its M6 pin shapes. With the M7 pairs at 10.8 um and the M8 and M9 pairs at 20 um,
# the middle of a partition fell up to half a pitch from the nearest pair of each, and its current
# ran that far along the 0.288 um pins and the M8 straps: the top lost 3.4 to 4.0% on the way to the
# partitions against its 2%. So one M7 pair and one M9 pair stand astride the middle of every
# partition, their pitches stretched so that the partitions' pitch holds a whole number of them
# (19 of 10.835 um and 10 of 20.587 um), and the M8 pairs come every 7.5 um.
set middles [lmap core $cores {
  set box [$core getBBox]
  expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}
}]
set core_left [um [[$block getCoreArea] xMin]]
# pitch and offset of a layer's pairs, the pitch near the one given: the pair's first strap is
# centred the offset from the core's edge, the second one a strap and a space further east
proc pairs_astride {middles core_left width spacing pitch} {
  set span [expr {([lindex $middles end] - [lindex $middles 0]) / ([llength $middles] - 1)}]
  set count [expr {round($span / $pitch)}]
  set pitch [expr {round($span / $count * 1000.0) / 1000.0}]
  set first [expr {[lindex $middles 0] - ($width + $spacing) / 2.0 - $core_left}]
  set offset [expr {round(($first - floor($first / $pitch) * $pitch) * 1000.0) / 1000.0}]
  puts [format "pairs of %.3f um straps: pitch %.3f um, offset %.3f um, %d a partition" $width $pitch $offset $count]
  list $pitch $offset
}
lassign [pairs_astride $middles $core_left 0.544 0.288 10.8] m7_pitch m7_offset
lassign [pairs_astride $middles $core_left 1.6 1.6 20.0] m9_pitch m9_offset
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# The west end's rows stop at the first partition's halo 9.7 um past the last regular pair, so their
# last cells hung on the rails from one side. One more pair stands 4.6 um short of the halo, west of the
# strip's entrance, whose M5 tracks carry the nets out of the west end.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$width - 2 * $margin_x}] \
  -offset [expr {$west_end - $halo_x - 4.6 - $margin_x}]
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.288 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.288 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 7.5 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells mtb_core -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# row stream on the north edge above the west end; the rest on the west edge, north to south
set_io_pin_constraint -pin_names [lmap port [get_ports row_*] { get_name $port }] \
  -region [format "top:%.3f-%.3f" 5.0 [expr {$west_end - 5.0}]]
set interfaces {scan_* {clk_core clk_reg} node_* {rst_core_n rst_reg_n} reg_*}
set groups [lmap pattern $interfaces { lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }] }]
set pin_count [llength [concat {*}$groups]]
set share [expr {($height - 10.0 - 3.0 * [llength $groups]) / $pin_count}]
set y [expr {$height - 5.0}]
foreach group $groups {
  set stretch [expr {3.0 + $share * [llength $group]}]
  set_io_pin_constraint -pin_names $group -region [format "left:%.3f-%.3f" [expr {$y - $stretch}] $y]
  set y [expr {$y - $stretch}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The units that face the ports are held in the west end, and with them the first spine stage, whose
# inputs from the merger and the distributor are three times its outputs: placed freely it settled
# over its tap, and the nets out of the west end overflowed the strip at its east edge. The other
# spine and merge stages are left free, since boxes over each tap left the placer too little room
# elsewhere and cells moved hundreds of microns.
set west_units {u_distributor. u_merger. u_reg_port. u_arbiter.u_output_buffer. u_arbiter.node_
  u_arbiter.head_ u_core_reset u_reg_reset g_spine[0].}
puts "west end: [guide west_end [list 0 0 $west_end $height] $west_units] cells"
