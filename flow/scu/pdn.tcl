source flow/scu/config.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps cross every partition at the same place in its own frame: VDD centres 3 um above
# its lower edge and then every 12 um, VSS centres 6 um above each VDD centre. The partition feeds
# its own drop analysis at these crossings, and its supply pin shapes are centred on them.
set strap_pitch 12.0
set strap_width 1.6
set bank_y {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_y [ord::dbu_to_microns [lindex [$inst getOrigin] 1]]
  }
}
if {[llength [lsort -unique $bank_y]] != 1} {
  error "partitions are not in one row: $bank_y"
}
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set first_vdd [expr {[lindex $bank_y 0] + 3.0}]
set m8_offset [expr {fmod($first_vdd - $core_y, $strap_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and straps in the bands and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# mesh over everything
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {12.0 - $strap_width}] \
  -pitch 24.0 -offset 6.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stacked cuts stand 78 nm apart, for the 45 nm spacing of V6 and V7, and at most six deep,
# so that the M6 and M7 pads in a stack stay under the 640 nm width limit of M6. Between M8
# and M9 they stand 114 nm apart, because pdngen's default pitch there fails the check of the
# streamed wires.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# via stacks from the M8 straps onto the partitions' M5 straps
define_pdn_grid -name partitions -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
