foreach name {PROVE_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "prove_shift_exception: $name is not set"
    exit 1
  }
}
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
source flow/lib/load.tcl
read_db $::env(PROVE_DB)
read_timing slow
set ::clock_tree_built 1
read_constraints $sdc(shift)

set failures 0
proc verdict {item text passed} {
  puts [format "%-24s %s  %s" $item $text [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failures
  }
}

# The shift constraints cut hold from each crossing's source register to the
# D pins of the scan flops. The cut is sound if D cannot change what such a
# flop stores while scan_en is high, and if scan_en is high at every one of
# them in shift.
set flops [get_cells -filter "ref_name =~ SDFH*" *]
set masters [lsort -unique [lmap cell $flops {get_property $cell ref_name}]]
if {![llength $masters]} {
  verdict "scan flop masters" "no SDFH cell in $::env(PROVE_DB)" 0
  exit 1
}

# next state of each master, from its Liberty text
set functions [dict create]
foreach lib $libs(slow) {
  if {![string match *_SEQ_* $lib]} continue
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach master $masters {
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set end [string first "cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {![regexp {ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{[^\}]*?next_state\s*:\s*"([^"]+)"} $body -> state inverse next]} {
      verdict "next state" "no ff group with next_state in $master" 0
      continue
    }
    dict set functions $master $next
  }
}

# The expression is evaluated with SE high for each SI, and with D low and
# high. Any name but D, SE and SI makes the proof fail.
foreach master $masters {
  if {![dict exists $functions $master]} {
    verdict "next state" "$master not found in the SS sequential libraries" 0
    continue
  }
  set next [dict get $functions $master]
  set names [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $next]]
  if {[llength [lsearch -all -inline -not -regexp $names {^(D|SE|SI)$}]]} {
    verdict "next state" "$master: \"$next\" uses [join $names {, }]" 0
    continue
  }
  set tcl_expression [string map {* && + ||} [regsub -all {([A-Za-z_]\w*)} $next {$\1}]]
  set depends 0
  foreach SI {0 1} {
    set SE 1
    set D 0
    set low [expr $tcl_expression]
    set D 1
    set high [expr $tcl_expression]
    if {$low != $high} {
      set depends 1
    }
  }
  verdict "next state" "$master: \"$next\" [expr {$depends ? "depends" : "does not depend"}] on D with SE high" [expr {!$depends}]
}

# scan_en at every flop whose D is cut
set low {}
foreach flop $flops {
  set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
  if {[llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "1"} {
    lappend low [get_full_name $flop]
  }
}
verdict "scan enable in shift" [expr {[llength $low] ? "SE not held at 1 at [llength $low] flops, first [lindex $low 0]" : "SE held at 1 at all [llength $flops] scan flops"}] \
  [expr {[llength $low] == 0 && [llength $flops] > 0}]

# capture inputs
# The shift constraints cut every path from a cap_* port to a scan flop's D
# pin. That is sound if each such port reaches exactly one pin, the D pin of a
# scan flop, through nothing but its port buffer.
set block [ord::get_db_block]
proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}
proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}
set ports [lsort [lmap port [get_ports {cap_*}] {get_full_name $port}]]
set wrong {}
foreach port $ports {
  set pins [loads [[$block findBTerm $port] getNet]]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $pins 0] getInst]
    set output [lindex [lmap iterm [$buffer getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set pins [loads [$output getNet]]
  }
  if {[llength $pins] != 1} {
    lappend wrong "$port reaches [llength $pins] pins ([join [lmap iterm $pins {pin_name $iterm}] {, }])"
    continue
  }
  set iterm [lindex $pins 0]
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match SDFH* $master] || [[$iterm getMTerm] getName] ne "D"} {
    lappend wrong "$port reaches [pin_name $iterm] of $master"
  }
}
verdict "capture inputs" [expr {[llength $wrong] ? "[llength $wrong] of [llength $ports] ports wrong, first: [lindex $wrong 0]" : "each of the [llength $ports] cap_* ports reaches one D pin of a scan flop and nothing else, through its port buffer"}] \
  [expr {[llength $wrong] == 0 && [llength $ports] > 0}]

puts "prove_shift_exception: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
exit [expr {$failures ? 1 : 0}]
