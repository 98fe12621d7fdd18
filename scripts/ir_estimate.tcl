# Placement-stage estimate of the top's static drop on one rail, for
# comparing two layouts of the same design before routing. It is not
# sign-off's analysis: power comes from OpenROAD's default activity at TT
# with propagated clocks on placement parasitics, and the grid is fed over
# its top straps, so only the relative size of local drops means anything.
#
#   IR_ODB=build/scu/cts.odb IR_NET=VSS IR_OUT=build/ir_estimate/VSS.csv \
#     openroad -no_splash -exit scripts/ir_estimate.tcl
#
# It stops on a missing database, view or rail, and prints the worst node.
source flow/common/kit.tcl
source flow/common/load.tcl
source flow/scu/config.tcl
set_thread_count $threads
foreach name {IR_ODB IR_NET IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_estimate: $name is not set"
  }
}
read_db $::env(IR_ODB)
read_kit_liberty {TT} {}
read_liberty [glob $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz]
read_liberty [bank_liberty TT]
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
estimate_parasitics -placement
# The platform gives M8 and M9 no resistance (PSM-0021); the extraction
# rules' sheet resistance of M7 stands in.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
if {[[ord::get_db_block] findNet $::env(IR_NET)] eq "NULL"} {
  error "ir_estimate: no net $::env(IR_NET)"
}
file mkdir [file dirname $::env(IR_OUT)]
analyze_power_grid -net $::env(IR_NET) -source_type STRAPS -voltage_file $::env(IR_OUT)
set worst {}
set channel [open $::env(IR_OUT)]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "ir_estimate: unparsed line: $line"
  }
  set drop [lindex $fields 5]
  if {$::env(IR_NET) ne "VSS"} {
    set drop [expr {0.7 - $drop}]
  }
  if {$worst eq "" || $drop > [lindex $worst 0]} {
    set worst [list $drop {*}[lrange $fields 0 4]]
  }
}
close $channel
if {$worst eq ""} {
  error "ir_estimate: no node in $::env(IR_OUT)"
}
puts [format "ir_estimate: %s worst %.2f mV at %s (%s, %s)" $::env(IR_NET) [expr {1000 * [lindex $worst 0]}] \
  [lindex $worst 1] [lindex $worst 4] [lindex $worst 5]]
