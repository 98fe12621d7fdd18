set design scu_bank
set build_dir build/scu_bank
set sram_master fakeram_256x64
set threads 4

# synthesis
set synth_corner SS
set synth_period 909

# floorplan
set target_utilization 0.53
set die_height 132.84
set core_margin 0.27
# the width is a multiple of both the site (0.054) and the M5 pitch (0.048)
set width_grid 0.432
# Beside the sram pin edge the keep-out leaves room for the M4 escape, four
# rows above and below keep cells off the macro edge.
set sram_keepout_x 3.0
set sram_keepout_y 1.08

# pins and grid
set pin_layer M5
set supply_layer M5
set tap_distance 25

# placement and repair
set corners {SS FF}
set place_density 0.62
set setup_margin 25
set hold_margin 10
# M1 holds only cell pins and rails
set route_layers {M2 M5}
