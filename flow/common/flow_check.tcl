source flow/common/kit.tcl
source flow/common/load.tcl
source flow/$::env(DESIGN)/config.tcl

read_db $::env(CHECKED_ODB)
read_kit_liberty SS $sram_master
foreach view [split [expr {[info exists ::env(EXTRA_LIBERTY)] ? $::env(EXTRA_LIBERTY) : ""}]] {
  if {$view ne ""} {
    read_liberty $view
  }
}

set faults 0
set block [ord::get_db_block]

# the mode's constraints name real objects and leave nothing unconstrained
puts "reading $::env(CHECKED_SDC)"
read_sdc $::env(CHECKED_SDC)
# In scan shift the clock gates have their test enable at 1, and OpenSTA
# passes no edge through such a gate, so their registers read as
# unconstrained here. That mode's endpoints are judged by signoff --early.
set setup_checks {-multiple_clock -no_clock -loops -generated_clocks}
if {![string match *shift* $::env(CHECKED_SDC)]} {
  lappend setup_checks -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup -verbose {*}$setup_checks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts "FAULT check_setup in $::env(CHECKED_SDC):"
  puts [join [lrange [split $setup_report \n] 0 20] \n]
  incr faults
}

# macros placed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "FAULT macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT macro [$inst getName] lies outside the core"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAULT macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
incr faults $loose

puts "flow check of $::env(CHECKED_ODB): $faults faults, [llength $macros] macros"
if {$faults > 0} {
  exit 1
}
