proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Standard cells go first, so that the constraints are read in their units
# (ps and fF) and not in the macros' ns and pF.
proc read_timing {corner} {
  global libs macro_libs platform
  source $platform/liberty_suppressions.tcl
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
  }
}

# A name that matches nothing only warns in OpenSTA, so every warning raised
# while the constraints are read stops the run.
proc read_constraints {path} {
  tee -variable log -quiet [list read_sdc $path]
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$path: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

proc load_stage {name corner} {
  global out_dir sdc
  read_db $out_dir/$name.odb
  read_timing $corner
  watch_exceptions
  read_constraints $sdc(func)
}

proc write_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb.tmp
  file rename -force $out_dir/$name.odb.tmp $out_dir/$name.odb
}
