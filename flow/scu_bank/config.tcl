set design scu_bank
set build_dir build/scu_bank
# a depth given for a study is built apart, from synthesis on
if {[info exists ::env(COALESCE_DEPTH)] && $::env(COALESCE_DEPTH) ne ""} {
  set build_dir build/scu_bank/depth$::env(COALESCE_DEPTH)
}
# a study runs a stage on copies in a folder of its own
if {[info exists ::env(SCU_BANK_BUILD_DIR)] && $::env(SCU_BANK_BUILD_DIR) ne ""} {
  set build_dir $::env(SCU_BANK_BUILD_DIR)
}
set sram_master fakeram_256x64
set threads 4

# synthesis
set synth_corner SS
set synth_period 909

# floorplan
# The outline was sized from the first synthesis at 53% and is now fixed,
# because the top's row and floorplan are built on it.
set die_width 100.656
set die_height 132.84
set core_margin 0.27
# Beside the sram pin edge the keep-out leaves room for the M4 escape, four
# rows above and below keep cells off the macro edge.
set sram_keepout_x 3.0
set sram_keepout_y 1.08

# pins and grid
set pin_layer M5
set supply_layer M5
# M5 strap pairs, VSS first, centres offset + 5.4 k and 0.192 to the east
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
# least gap from a signal pin to a strap
set strap_clearance 0.1
set tap_distance 25

# placement and repair
set corners {SS FF}
set place_density 0.62
# Setup is repaired to the 25 ps reserve at SS plus 50 ps that the clock
# tree and routing take from the estimate at placement.
set setup_margin 75
set hold_margin 10
# M1 holds only cell pins and rails
set route_layers {M2 M5}

# merge loop of the coalescing buffers, from the hit and delta registers to
# the delta registers and their clock gates
set merge_loop_budget 700
set merge_loop_start {*u_coalesce.merge_hit*_reg *u_coalesce.entry_packet*_reg *u_coalesce.entry_bytes*_reg}
set merge_loop_end {*u_coalesce.entry_packet*_reg/D *u_coalesce.entry_bytes*_reg/D *u_coalesce.g_entry*.u_delta.u_gate.u_icg/ENA}
