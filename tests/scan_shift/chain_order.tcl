# Writes the flops of every chain, in list order, as hierarchical references
# for the order check of scan_shift_tb.
lassign $argv chains_path include_path

set handle [open $chains_path]
set text [read $handle]
close $handle

set chain -1
set lines {}
set lengths {}
foreach line [split $text \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
    lappend lengths 0
    continue
  }
  if {[regexp {^\s+flop (\S+) } $line -> name]} {
    if {$chain < 0} {
      error "$chains_path lists flop $name before any chain"
    }
    lappend lines "    check_flop($chain, $position, dut.\\$name .QN, \"$name\");"
    incr position
    lset lengths end $position
  }
}
if {![llength $lines]} {
  error "$chains_path lists no flops"
}

set handle [open $include_path w]
puts $handle "function automatic int listed_flops(input int chain);"
puts $handle "  case (chain)"
set chain 0
foreach length $lengths {
  puts $handle "    $chain: return $length;"
  incr chain
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
puts $handle ""
puts $handle "task automatic check_order();"
puts $handle [join $lines \n]
puts $handle "endtask"
close $handle
