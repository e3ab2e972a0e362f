set handle [open $::env(GOOD_LEF)]
set text [read $handle]
close $handle

proc pin_range {text name} {
  set start [string first "\n  PIN $name\n" $text]
  set end [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "$::env(GOOD_LEF): no pin $name"
  }
  return [list [expr {$start + 1}] [expr {$end + [string length "\n  END $name"]}]]
}

proc write_case {name text} {
  set handle [open $::env(BAD_DIR)/$name/monsoon_lbc.lef w]
  puts -nonewline $handle $text
  close $handle
}

# one pin moved by one M4 track (0.048 um) along the west edge
lassign [pin_range $text {cap_xq_data[5]}] start end
set pin [string range $text $start $end]
if {![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin match x0 y0 x1 y1]} {
  error "cap_xq_data\[5\] has no rectangle"
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.048}] $x1 [expr {$y1 + 0.048}]]
write_case moved [string replace $text $start $end [string map [list $match $moved] $pin]]

# one pin deleted
lassign [pin_range $text pat_yi_valid] start end
write_case deleted [string replace $text $start $end ""]
