# The kit after its update, as scripts/kit_update.py writes it: Liberty
# without the banned cells, and raised wire capacitance in the extraction
# rules and the flow's estimates. Sourced after kit.tcl and load.tcl, it
# takes the place of their Liberty and parasitics procedures.
set kit_update_dir $::env(KIT_UPDATE_DIR)
set kit_rules $kit_update_dir/rcx_patterns.rules

# The update bans every cell of the SLVT sequential library, so it writes
# none.
proc kit_liberty {corner} {
  global kit_update_dir
  set files {}
  foreach group {SIMPLE AO OA INVBUF} {
    foreach vt {LVT SLVT} {
      set found [glob -nocomplain $kit_update_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
      if {[llength $found] != 1} {
        error "the kit update has [llength $found] ${group} ${vt} files at $corner"
      }
      lappend files {*}$found
    }
  }
  lappend files [kit_seq_liberty $corner]
  return $files
}

proc kit_seq_liberty {corner} {
  global kit_update_dir
  set file $kit_update_dir/lib/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  if {![file exists $file]} {
    error "the kit update has no $file"
  }
  return $file
}

proc set_kit_parasitics {} {
  global kit_update_dir
  source $kit_update_dir/setRC.tcl
}

# banned cells, for the dont-use list
set kit_banned {}
set channel [open $kit_update_dir/banned.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    lappend kit_banned [lindex $line 0]
  }
}
close $channel
if {![llength $kit_banned]} {
  error "$kit_update_dir/banned.txt lists no cell"
}
