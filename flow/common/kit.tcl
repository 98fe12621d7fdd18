set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}

# The kit as released: LVT and SLVT, combinational and sequential. LVT is
# the primary threshold. Synthesis maps flops in LVT (kit_seq_liberty), and
# repair may move a cell of any kind to SLVT. The LVT sequential library
# comes last, so that a lookup by name finds the LVT flop first.
proc kit_liberty {corner} {
  global kit_lib_dir
  set files {}
  foreach group {SIMPLE AO OA INVBUF} {
    foreach vt {LVT SLVT} {
      lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
  }
  lappend files $kit_lib_dir/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
  lappend files [kit_seq_liberty $corner]
  return $files
}

# sequential cells in the primary threshold, for flop mapping in synthesis
proc kit_seq_liberty {corner} {
  global kit_lib_dir
  return $kit_lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
}

# fakeram ships one typical view, used at every corner
proc kit_macro_liberty {name} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}

proc kit_macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

# dont-use cells, each with its reason
set kit_dont_use {}
# flops and latches without a scan twin (Q output, asynchronous set and reset)
lappend kit_dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
lappend kit_dont_use DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*

# synthesis adds three more: scan flops come from the swap after synthesis,
# clock gates only from the RTL wrapper, and delay cells only from hold repair
set kit_synth_dont_use [concat $kit_dont_use SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* HB*_ASAP7_75t_*]
