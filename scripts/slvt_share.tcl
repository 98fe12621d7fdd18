source flow/common/kit.tcl

foreach name {SLVT_NETLIST SLVT_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL slvt_share: $name is not set"
    exit 1
  }
}
set netlist $::env(SLVT_NETLIST)
set design $::env(SLVT_DESIGN)
set limit 35.0
if {![file readable $netlist]} {
  puts "FAIL slvt_share $design: cannot read $netlist"
  exit 1
}

# Cells are named from the netlist. Cells without a view in the session (the
# partition at the top, SLVT sequential cells) are linked as black boxes and
# still counted by name.
foreach file [kit_liberty SS] {
  read_liberty $file
}
read_liberty [kit_macro_liberty fakeram_256x64]
read_verilog $netlist
if {![link_design $design]} {
  puts "FAIL slvt_share $design: $netlist does not link"
  exit 1
}

# Standard cells of this level only: taps, fillers, decaps, tie cells, SRAMs
# and partitions are left out, and so is every cell inside a partition.
set counted 0
set slvt 0
set slvt_sequential {}
set kinds {flop 0 latch 0 gate 0}
set xp33 0
set skipped 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$} $master -> base vt]} {
    incr skipped
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $base]} {
    incr skipped
    continue
  }
  incr counted
  if {[string match *xp33 $base]} {
    incr xp33
  }
  if {$vt eq "SL"} {
    incr slvt
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
      lappend slvt_sequential [get_full_name $cell]
      if {[regexp {^(DHL|DLL)} $base]} {
        dict incr kinds latch
      } elseif {[regexp {^ICG} $base]} {
        dict incr kinds gate
      } else {
        dict incr kinds flop
      }
    }
  }
}

if {$counted == 0} {
  puts "FAIL slvt_share $design: no standard cell counted in $netlist"
  exit 1
}
set share [expr {100.0 * $slvt / $counted}]
set figure [format "%.1f%% SLVT (%d of %d standard cells, %d other instances left out); kit-update work list: %d xp33 cells, %d SLVT flip-flops, %d SLVT latches, %d SLVT clock gates" \
  $share $slvt $counted $skipped $xp33 [dict get $kinds flop] [dict get $kinds latch] [dict get $kinds gate]]
# The kit as released allows SLVT sequential cells and xp33 cells; they are
# counted here as the kit update's work list. The share limit binds always.
if {$share > $limit} {
  puts "FAIL slvt_share $design: $figure, limit $limit%"
  exit 1
}
puts "PASS slvt_share $design: $figure"
