set design scu
set build_dir build/scu
# a study runs a stage on copies in a folder of its own
if {[info exists ::env(SCU_BUILD_DIR)] && $::env(SCU_BUILD_DIR) ne ""} {
  set build_dir $::env(SCU_BUILD_DIR)
}
set bank_master scu_bank
set threads 4

# partition views, replaced by a stand-in while the partition is not placed
set bank_views build/scu_bank/views
if {[info exists ::env(SCU_BANK_VIEWS)] && $::env(SCU_BANK_VIEWS) ne ""} {
  set bank_views $::env(SCU_BANK_VIEWS)
}
set bank_lef $bank_views/scu_bank.lef
proc bank_liberty {corner} {
  global bank_views
  return $bank_views/scu_bank_$corner.lib
}

# placement and repair
set corners {SS FF}
set place_density 0.60
set hold_margin 10
set route_layers {M2 M7}

# clock trees, LVT buffers sized up toward the root
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Setup is repaired from the tree on with the 25 ps that the first sign-off
# keeps at SS for the kit update.
set setup_margin 25

# The SDC drives every input from the RVT buffer of the port budgets, so its
# view is read in each corner. RVT cells never go into the design.
proc read_driver_liberty {corners} {
  global kit_lib_dir
  foreach corner $corners {
    read_liberty -corner $corner [glob $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
  }
  set_dont_use *_ASAP7_75t_R
}

proc read_bank_liberty {corners} {
  foreach corner $corners {
    read_liberty -corner $corner [bank_liberty $corner]
  }
}
