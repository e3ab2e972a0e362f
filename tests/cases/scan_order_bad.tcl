# Copies a netlist with two flops of one chain swapped in the chain order.
# The SI pins of the two flops are exchanged, and so are those of the flops
# that follow them, so the chain keeps its length and polarity.
lassign $argv netlist_path chains_path broken bad_path

set handle [open $chains_path]
set members {}
set chain -1
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain == $broken && [regexp {^\s+(flop|latch) (\S+) } $line -> kind name]} {
    lappend members [list $kind $name]
  }
}
close $handle
set count [llength $members]
if {$count < 8} {
  error "$chains_path has too few members in chain $broken"
}

# two flops a third and two thirds along, each followed by a flop
proc pick {members start} {
  for {set index $start} {$index < [llength $members] - 1} {incr index} {
    if {[lindex $members $index 0] eq "flop" && [lindex $members [expr {$index + 1}] 0] eq "flop"} {
      return $index
    }
  }
  error "no flop followed by a flop from member $start on"
}
set first [pick $members [expr {$count / 3}]]
set second [pick $members [expr {2 * $count / 3}]]

set handle [open $netlist_path]
set text [read $handle]
close $handle

# Hierarchical names are escaped in the netlist, plain ones are not.
proc si_range {text name} {
  set start [string first " \\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "$name is not in the netlist"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "$name has no SI connection in the netlist"
  }
  return [list $pin [string first ")" $text $pin]]
}

proc swap_si {text one two} {
  lassign [si_range $text $one] one_start one_end
  lassign [si_range $text $two] two_start two_end
  set one_pin [string range $text $one_start $one_end]
  set two_pin [string range $text $two_start $two_end]
  if {$one_start > $two_start} {
    set text [string replace $text $one_start $one_end $two_pin]
    set text [string replace $text $two_start $two_end $one_pin]
  } else {
    set text [string replace $text $two_start $two_end $one_pin]
    set text [string replace $text $one_start $one_end $two_pin]
  }
  return $text
}

set swapped(1) [lindex $members $first 1]
set swapped(2) [lindex $members $second 1]
set text [swap_si $text $swapped(1) $swapped(2)]
set text [swap_si $text [lindex $members [expr {$first + 1}] 1] [lindex $members [expr {$second + 1}] 1]]

set handle [open $bad_path w]
puts -nonewline $handle $text
close $handle
puts "scan_order_bad: $swapped(1) (member [expr {$first + 1}]) and $swapped(2) (member [expr {$second + 1}]) of $count in chain $broken swapped"
