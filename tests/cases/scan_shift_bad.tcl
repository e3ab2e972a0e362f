# Copies a netlist with the SI pin of the middle flop of one chain tied to 0.
lassign $argv netlist_path chains_path broken bad_path

set handle [open $chains_path]
set flops {}
set chain -1
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain == $broken && [regexp {^\s+flop (\S+) } $line -> name]} {
    lappend flops $name
  }
}
close $handle
if {![llength $flops]} {
  error "$chains_path has no flops in chain $broken"
}
set position [expr {[llength $flops] / 2}]
set victim [lindex $flops $position]

set handle [open $netlist_path]
set text [read $handle]
close $handle

# Hierarchical names are escaped in the netlist, plain ones are not.
set start [string first " \\$victim " $text]
if {$start < 0} {
  set start [string first " $victim (" $text]
}
if {$start < 0} {
  error "$victim is not in $netlist_path"
}
set end [string first ";" $text $start]
set pin [string first ".SI(" $text $start]
if {$pin < 0 || $pin > $end} {
  error "$victim has no SI connection in $netlist_path"
}
set close [string first ")" $text $pin]
set text [string replace $text $pin $close ".SI(1'b0)"]

set handle [open $bad_path w]
puts -nonewline $handle $text
close $handle
puts "scan_shift_bad: SI of $victim, flop [expr {$position + 1}] of [llength $flops] in chain $broken, tied to 0"
