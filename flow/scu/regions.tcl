set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc bank_box {index} {
  global block
  return [[$block findInst u_bank$index] getBBox]
}
proc bank_middle {index} {
  set box [bank_box $index]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set keepout_dbu [expr {round($keepout * $dbu)}]
set north_low [expr {[[bank_box 0] yMax] + $keepout_dbu}]
set north_high [$core yMax]
set south_low [$core yMin]
set south_high [expr {[[bank_box 0] yMin] - $keepout_dbu}]

# The placers keep every other cell out of a region, so a group takes its
# unit's registers by name and the logic in front of them by tracing, and no
# two regions overlap. Names are matched at their start, without the escapes
# that the database keeps before brackets.
proc add_region {name low high x_from x_to prefixes} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_from $low $x_to $high
  set group [odb::dbGroup_create $region $name]
  set named {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0 && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        lappend named $inst
        break
      }
    }
  }
  if {![llength $named]} {
    error "region $name: no instance name starts with $prefixes"
  }
  set traced [claim_logic $group $named]
  puts [format "region %-14s %5d registers and gates by name, %5d logic cells traced" $name [llength $named] $traced]
}

# Logic cells are taken backwards from the inputs of the named cells up to
# the next register, port or partition pin. A cell already in a group stays
# there, so the centre groups are made first.
proc claim_logic {group members} {
  set count 0
  set pending $members
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]] ||
            [$driver getGroup] ne "NULL"} {
          continue
        }
        $group addInst $driver
        lappend pending $driver
        incr count
      }
    }
  }
  return $count
}

# intake, decoder, dispatch and the spine stage of partitions 3 and 4
add_region north_centre $north_low $north_high [[bank_box 3] xMin] [[bank_box 4] xMax] \
  {u_intake. u_decoder. u_dispatch. u_spine_middle. u_reset_pipe.bank_rst_n[3] u_reset_pipe.bank_rst_n[4]}

# merge stages of partitions 3 and 4, centre merge, formatting, crossing and
# export stage
add_region south_centre $south_low $south_high [[bank_box 3] xMin] [[bank_box 4] xMax] \
  {g_merge[3]. g_merge[4]. u_merge_centre. u_format. u_crossing. u_export. ex_data}

# spine stages above the boundary of partitions 1 and 2 and of 5 and 6, from
# the middle of one to the middle of the other
# The reset register of each partition drives its north pin within the
# partition's input budget, and its merge stage in the south band with a
# whole period, so it joins the north group nearest the partition.
add_region spine_west $north_low $north_high [bank_middle 1] [bank_middle 2] \
  {u_spine_west. u_reset_pipe.bank_rst_n[1] u_reset_pipe.bank_rst_n[2]}
add_region spine_east $north_low $north_high [bank_middle 5] [bank_middle 6] \
  {u_spine_east. u_reset_pipe.bank_rst_n[5] u_reset_pipe.bank_rst_n[6]}
add_region reset_west $north_low $north_high [[bank_box 0] xMin] [[bank_box 0] xMax] u_reset_pipe.bank_rst_n[0]
add_region reset_east $north_low $north_high [[bank_box 7] xMin] [[bank_box 7] xMax] u_reset_pipe.bank_rst_n[7]

# outer merge stages
foreach index {0 1 2 5 6 7} {
  add_region merge_$index $south_low $south_high [[bank_box $index] xMin] [[bank_box $index] xMax] \
    "g_merge\[$index\]."
}
