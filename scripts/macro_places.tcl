foreach name {MACRO_LEVEL MACRO_START MACRO_ECO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL macro_places: $name is not set"
    exit 1
  }
}
set level $::env(MACRO_LEVEL)

proc stop {message} {
  global level
  puts "FAIL macro_places $level: $message"
  exit 1
}

# block instances of one database, by name
proc block_places {path} {
  global level
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "$path does not load ($message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
    stop "$path holds no design"
  }
  if {[$block getName] ne $level} {
    stop "$path holds [$block getName], not $level"
  }
  set units [$block getDbUnitsPerMicron]
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [$master getName] \
      [format "%.3f %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}]] [$inst getOrient]]
  }
  return $places
}

set start [block_places $::env(MACRO_START)]
set eco [block_places $::env(MACRO_ECO)]
set count [dict size $start]
if {$count == 0} {
  stop "no block instance in $::env(MACRO_START)"
}
if {[info exists ::env(MACRO_COUNT)] && $::env(MACRO_COUNT) ne "" && $count != $::env(MACRO_COUNT)} {
  stop "$count block instances in $::env(MACRO_START), $::env(MACRO_COUNT) expected"
}

# every start instance against its namesake
set tally {kept 0 moved 0 turned 0 remastered 0 missing 0 added 0}
foreach name [lsort -dictionary [dict keys $start]] {
  lassign [dict get $start $name] master location orient
  if {![dict exists $eco $name]} {
    puts "  missing     $name $master at $location $orient"
    dict incr tally missing
    continue
  }
  lassign [dict get $eco $name] eco_master eco_location eco_orient
  set same 1
  if {$eco_master ne $master} {
    puts "  remastered  $name $eco_master, was $master"
    dict incr tally remastered
    set same 0
  }
  if {$eco_location ne $location} {
    puts "  moved       $name at $eco_location, was $location"
    dict incr tally moved
    set same 0
  }
  if {$eco_orient ne $orient} {
    puts "  turned      $name $eco_orient, was $orient"
    dict incr tally turned
    set same 0
  }
  if {$same} {
    dict incr tally kept
  }
}
foreach name [lsort -dictionary [dict keys $eco]] {
  if {![dict exists $start $name]} {
    lassign [dict get $eco $name] master location orient
    puts "  added       $name $master at $location $orient"
    dict incr tally added
  }
}

set counts [join [lmap {key value} $tally {expr {"$value $key"}}] ", "]
set masters [lsort -unique [lmap entry [dict values $start] {lindex $entry 0}]]
if {[dict get $tally kept] == $count && [dict get $tally added] == 0} {
  puts "PASS macro_places $level: $count block instances ([join $masters {, }]) in place, $counts"
  exit 0
}
puts "FAIL macro_places $level: $count block instances ([join $masters {, }]) in the start, $counts"
exit 1
