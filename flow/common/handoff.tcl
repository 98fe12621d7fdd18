source flow/common/kit.tcl
source flow/common/load.tcl

proc handoff_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [handoff_setting HANDOFF_LEVEL]
source flow/$level/config.tcl
set_thread_count $threads
set odb [handoff_setting HANDOFF_ODB]
set spef [handoff_setting HANDOFF_SPEF]
set out_dir [handoff_setting HANDOFF_OUT]
set macro_liberty [handoff_setting HANDOFF_LIBERTY]
set kit_update ""
if {[info exists ::env(HANDOFF_KIT_UPDATE)]} {
  set kit_update $::env(HANDOFF_KIT_UPDATE)
}
file mkdir $out_dir

# A timing model is written with one corner loaded, because with several
# every model takes the slow corner's clock to output. A mode's SDC is
# written with all three, so that its reference pins are those of the
# register nearest the mean clock arrival at every corner.
set mode ""
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
if {$mode eq ""} {
  set corners [list [handoff_setting HANDOFF_CORNER]]
} else {
  set corners {SS TT FF}
}

# standard cells, as released or as updated
# The update writes no SLVT sequential library, because it bans every cell
# in it. Any other file missing from the update is an error. The top's SDC
# drives its inputs from the RVT buffer, so a mode session reads that
# library as well.
proc cell_liberty {corner kit_update mode} {
  global kit_lib_dir
  set files {}
  foreach file [kit_liberty $corner] {
    if {$kit_update eq ""} {
      lappend files $file
      continue
    }
    if {[string match *_SEQ_SLVT_* [file tail $file]]} continue
    set updated $kit_update/lib/[file tail $file]
    if {![file exists $updated]} {
      error "the kit update has no [file tail $file]"
    }
    lappend files $updated
  }
  if {$mode ne ""} {
    set driver_dir [expr {$kit_update eq "" ? $kit_lib_dir : "$kit_update/lib"}]
    lappend files {*}[glob $driver_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
  }
  return $files
}

# macro views name their corner as CORNER
read_db $odb
if {$mode ne ""} {
  define_corners {*}$corners
}
source $kit_dir/liberty_suppressions.tcl
foreach corner $corners {
  set corner_args [expr {$mode eq "" ? {} : [list -corner $corner]}]
  foreach file [concat [cell_liberty $corner $kit_update $mode] [string map [list CORNER $corner] $macro_liberty]] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
    puts "liberty $corner $file"
    read_liberty {*}$corner_args $file
  }
}

# every cell with signal pins must have a timing view
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unlinked {}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      if {![llength [get_lib_cells -quiet */$name]]} {
        lappend unlinked $name
      }
      break
    }
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] masters have no Liberty cell: [lrange $unlinked 0 9]"
}

# constraints of the mode, or the functional ones for the timing model
# The timing model would count the driving cell of the clock port into
# every arc, so its SDC is read without set_driving_cell.
if {$mode ne ""} {
  set sdc constraints/$design.$mode.sdc
} else {
  set channel [file tempfile sdc handoff_$design.sdc]
  set source [open constraints/$design.func.sdc]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $channel $line
    }
  }
  close $source
  close $channel
}
set ::clock_tree_built 1
read_sdc $sdc
if {$mode eq ""} {
  file delete $sdc
}

# A SPEF from another layout leaves nets without parasitics, and the
# model would then be timed on pin loads alone. A driver alone on its net,
# such as a spare tie cell or an unread input, has no wire and is not
# counted.
foreach corner $corners {
  set corner_args [expr {$mode eq "" ? {} : [list -corner $corner]}]
  read_spef {*}$corner_args $spef
}
close [file tempfile annotation handoff_annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set report [read $channel]
close $channel
file delete $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $report -> count listed]} {
  error "report_parasitic_annotation gave no count of unannotated drivers: [string range $report 0 400]"
}
set unannotated {}
set dangling {}
foreach pin [split [string trim $listed] \n] {
  set pin [string trim $pin]
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  } else {
    set net [[$block findBTerm $pin] getNet]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $pin
  } else {
    lappend dangling $pin
  }
}
if {[llength $unannotated] + [llength $dangling] != $count} {
  error "read $count unannotated drivers but listed [expr {[llength $unannotated] + [llength $dangling]}]"
}
puts "parasitics: $count drivers unannotated, [llength $dangling] of them drive nothing ([lrange $dangling 0 4])"
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$partial > 0} {
  error "$spef annotates $partial drivers of $odb only in part"
}
if {[llength $unannotated]} {
  error "$spef leaves [llength $unannotated] loaded drivers of $odb without parasitics: [lrange $unannotated 0 9]"
}

# mode constraints with the reference pins resolved, or the corner's views
if {$mode ne ""} {
  write_sdc -no_timestamp $out_dir/$design.$mode.sdc
  puts "handoff $design $mode: SDC written at [join $corners {, }]"
} else {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

  # One extraction serves every corner. The copy keeps the source's date,
  # which make would take as out of date, so it is dated now.
  file copy -force $spef $out_dir/${design}_$corner.spef
  file mtime $out_dir/${design}_$corner.spef [clock seconds]

  if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog $out_dir/$design.v
  }
  puts "handoff $design $corner: written to $out_dir"
}
