source flow/common/kit.tcl
source flow/scu_bank/config.tcl
set_thread_count $threads
read_db $build_dir/pins.odb

# Rows are cut under the macros and their keep-outs. The macros are flush
# with the die edge, so no row segment is left too short for a tap.
tapcell -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x $sram_keepout_x \
  -halo_width_y $sram_keepout_y

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 straps that are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the straps cross the macros' M4 stripes and drop vias onto them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_keepout_x $sram_keepout_y $sram_keepout_x $sram_keepout_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# no signal pin closer to a strap than the pin placement allows for
set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach strap $straps {
    lassign $strap low high
    if {[$box xMax] + [ord::microns_to_dbu $strap_clearance] > $low && [$box xMin] - [ord::microns_to_dbu $strap_clearance] < $high} {
      lappend crowded [$bterm getName]
    }
  }
}
if {[llength $crowded]} {
  error "pins too close to an M5 strap: [lrange $crowded 0 9]"
}

write_db $build_dir/pdn.odb
