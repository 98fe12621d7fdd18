# Each DFFHQN becomes the SDFH of the same drive and threshold, except the
# instances that match a pattern in exclude (synchronizers). Scan input is
# held on the enable net until the chains are stitched.
proc scan_swap {scan_enable {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $enable_net
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped, $kept kept"
  return $swapped
}
