source flow/common/kit.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL flat_timing: cannot read $path"
    exit 1
  }
  return $path
}

set corner [required FLAT_CORNER]
set mode [required FLAT_MODE]
set top_netlist [need_file [required FLAT_TOP_NETLIST]]
set bank_netlist [need_file [required FLAT_BANK_NETLIST]]
set report [required FLAT_REPORT]
set sdc [need_file constraints/scu.$mode.sdc]

set output [open $report w]
proc record {line} {
  global output
  puts $output $line
  flush $output
  puts $line
}

proc stop {message} {
  global mode corner
  record "FAIL flat_timing $mode $corner: $message"
  exit 1
}

# The parasitics are left out only when asked, for timing before routing.
set with_parasitics [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS) ne "none"}]
if {$with_parasitics} {
  set top_spef [need_file [required FLAT_TOP_SPEF]]
  set bank_spef [need_file [required FLAT_BANK_SPEF]]
}

# An updated kit replaces the cell Liberty only. The SRAM keeps the kit's
# typical view, because the update writes no view of it.
set cell_lib_dir $kit_lib_dir
if {[info exists ::env(FLAT_KIT_UPDATE)] && $::env(FLAT_KIT_UPDATE) ne ""} {
  set ::env(KIT_UPDATE_DIR) $::env(FLAT_KIT_UPDATE)
  if {[catch {source flow/common/kit_update.tcl} message]} {
    stop "no updated kit in $::env(FLAT_KIT_UPDATE) ($message)"
  }
  set cell_lib_dir $::env(FLAT_KIT_UPDATE)/lib
}

# libraries, one corner
if {[catch {kit_liberty $corner} cell_libs]} {
  stop $cell_libs
}
# the constraints drive the inputs from an RVT buffer
set driver_lib [glob -nocomplain $cell_lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
if {[llength $driver_lib] != 1} {
  stop "[llength $driver_lib] INVBUF RVT files at $corner in $cell_lib_dir"
}
foreach file [concat $cell_libs [list [kit_macro_liberty fakeram_256x64]] $driver_lib] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach file $cell_libs {
  read_liberty $file
}
read_liberty [kit_macro_liberty fakeram_256x64]
read_liberty [lindex $driver_lib 0]

# both levels, linked flat
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design scu]} {
  stop "the top does not link"
}
set banks [get_cells u_bank*]
if {[llength $banks] != 8} {
  stop "[llength $banks] partitions in the top"
}

# A cell missing from the Liberty is linked as a black box, and the paths
# through it drop out of the timing silently. Any such cell stops the session.
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    dict incr unbound [get_property $cell ref_name]
  }
}
if {[dict size $unbound]} {
  set count [tcl::mathop::+ {*}[dict values $unbound]]
  stop "$count instances of [dict size $unbound] cells without a timing view, such as [join [lrange [lsort [dict keys $unbound]] 0 2] {, }]"
}

if {$with_parasitics} {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }
}

# Ideal clocks are asked for only before the clock tree is built.
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc

# The top's constraints cannot see the SRAMs inside the partitions, so their
# 10% derate for the typical-only view is applied here as in the partition's.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# A wrong -path leaves nets at zero wire delay, so every driver must be
# annotated. Drivers of nets without loads have no net in the SPEF.
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
      $annotation -> count unannotated partial partly]} {
    stop "unreadable parasitic annotation report"
  }
  set missing {}
  foreach name [split [string trim $unannotated] "\n"] {
    set name [string trim $name]
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set others 0
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      set others 1
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= $others} {
      continue
    }
    lappend missing $name
  }
  if {[llength $missing] || $partial > 0} {
    puts $annotation
    stop "[llength $missing] drivers without parasitics, $partial partly annotated, such as [lindex [concat $missing [string trim $partly]] 0]"
  }
}

# slack
set failed 0
set figures {}
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set ends [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  if {$worst eq "" || ![string is double -strict $worst]} {
    stop "no $label slack"
  }
  if {$worst < 0} {
    set failed 1
  }
  lappend figures [format "%s WNS %.1f ps TNS %.1f ps (%d failing)" $label $worst $total $ends]
  record [format "slack %s %s %s %.3f %.3f %d" $mode $corner $label $worst $total $ends]
}

set note ""
if {!$with_parasitics} {
  append note ", no parasitics"
}
if {$ideal} {
  append note ", ideal clocks"
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
record "$verdict flat_timing $mode $corner: [join $figures {, }]$note"

# clock arrival at every clk register, flip-flops and SRAMs apart
if {$mode eq "func" && $ideal} {
  record "FAIL clock_skew $corner: not measured, ideal clocks"
} elseif {$mode eq "func"} {
  set groups {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set instance [get_property $pin full_name]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      set group sram
    } elseif {[regexp {^(u_bank\d+)/} $instance -> bank]} {
      set group $bank
    } else {
      set group top
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      record "FAIL clock_skew $corner: no arrival at $instance"
      exit 1
    }
    dict lappend groups $group [list $late $early $instance]
  }

  set flops {}
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set late [lsort -real -index 0 $members]
    set early [lsort -real -index 1 $members]
    set spread [expr {max([lindex $late end 0] - [lindex $late 0 0], [lindex $early end 1] - [lindex $early 0 1])}]
    record [format "arrival %s %s %d late %.1f %.1f early %.1f %.1f spread %.1f first %s last %s" $corner $group \
      [llength $members] [lindex $late 0 0] [lindex $late end 0] [lindex $early 0 1] [lindex $early end 1] \
      $spread [lindex $early 0 2] [lindex $late end 2]]
    if {$group ne "sram"} {
      lappend flops {*}$members
    }
  }
  if {[llength $flops] == 0} {
    record "FAIL clock_skew $corner: no clk register found"
    exit 1
  }
  set late [lsort -real -index 0 $flops]
  set early [lsort -real -index 1 $flops]
  set late_skew [expr {[lindex $late end 0] - [lindex $late 0 0]}]
  set early_skew [expr {[lindex $early end 1] - [lindex $early 0 1]}]
  set skew [expr {max($late_skew, $early_skew)}]
  set verdict [expr {$skew > 100.0 ? "FAIL" : "PASS"}]
  record [format "%s clock_skew %s: %.1f ps over %d clk flip-flops (latest %.1f ps at %s, earliest %.1f ps at %s)%s" \
    $verdict $corner $skew [llength $flops] [lindex $late end 0] [lindex $late end 2] \
    [lindex $early 0 1] [lindex $early 0 2] $note]
}

# worst paths for the record
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file rootname $report].setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file rootname $report].hold.rpt
close $output
exit $failed
