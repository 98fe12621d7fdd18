source flow/common/kit.tcl
source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/synth.odb

# outline from the partition size
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# Partition origins sit on multiples of 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that their pins land on the top's routing grid.
set column_grid 0.432
set row_grid 2.16
set channel_plan 10.0
set band_plan 17.0
set end_least 5.0
set bank_pitch [expr {ceil(($bank_width + $channel_plan) / $column_grid - 1e-6) * $column_grid}]
set channel [expr {$bank_pitch - $bank_width}]
set row_width [expr {7 * $bank_pitch + $bank_width}]

# The outline keeps its 5:1 aspect, so a partition row too long for the
# planned bands widens them.
set band_needed [expr {(($row_width + 2 * $end_least) / 5.0 - $bank_height) / 2}]
set band [expr {ceil(max($band_plan, $band_needed) / $row_grid - 1e-6) * $row_grid}]
set die_height [expr {$bank_height + 2 * $band}]
set die_width [expr {5.0 * $die_height}]
set end_margin [expr {floor(($die_width - $row_width) / 2 / $column_grid) * $column_grid}]
if {$channel > 12.0} {
  error "partition $bank_width um wide leaves channels of $channel um"
}
puts [format "outline %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, bands %.3f um, ends %.3f um" \
  $die_width $die_height $bank_width $bank_height $channel $band $end_margin]
if {$band > $band_plan + $row_grid} {
  puts [format "bands are %.1f um wide against %.1f um planned, because the partitions are %.1f um wide" \
    $band $band_plan $bank_width]
}

set core_inset_x 0.864
set core_inset_y 0.54
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $kit_dir/openRoad/make_tracks.tcl

source flow/scu/partitions.tcl
source flow/scu/pins.tcl

# keep-outs and taps
# Rows are cut 1.08 um around each partition, so top cells stay in the bands, the channels and
# the end strips and keep clear of the partition pins.
set keepout 1.08
tapcell -distance 25 \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x $keepout \
  -halo_width_y $keepout

source flow/scu/regions.tcl

write_db $build_dir/floorplan.odb
