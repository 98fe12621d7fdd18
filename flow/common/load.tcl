proc read_kit_lefs {macros} {
  global kit_tech_lef kit_cell_lefs
  read_lef $kit_tech_lef
  foreach file $kit_cell_lefs {
    read_lef $file
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
}

# Standard cells are read first so that the SDC is taken in ps and fF. With
# more than one corner, each becomes a named corner of the session.
proc read_kit_liberty {corners macros} {
  global kit_dir
  source $kit_dir/liberty_suppressions.tcl
  set corner_args {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach file [kit_liberty $corner] {
      read_liberty {*}$corner_args $file
    }
    foreach macro $macros {
      read_liberty {*}$corner_args [kit_macro_liberty $macro]
    }
  }
}

proc set_kit_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}
