# Lists the SS arrival at every input pin of one clock's tree, from its port
# through buffers, inverters, the test clock mux and clock gates to the
# sinks, with the net that feeds each pin. Two databases traced this way can
# be joined on the pin to find the first net whose delay differs.
#
# Usage, one database a session:
#   TRACE_DB=<odb> TRACE_SPEF=<spef> TRACE_CLOCK=<port> TRACE_OUT=<tsv> \
#   FLOW_OUT=<scratch folder> FLOW_THREADS=2 \
#   openroad -no_init -threads 2 -exit scripts/clock_arrival_trace.tcl
#
# It is a diagnostic for run records, not a check.

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
source flow/lib/load.tcl

set unset [lmap name {TRACE_DB TRACE_SPEF TRACE_CLOCK TRACE_OUT} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? [continue] : $name}
}]
if {[llength $unset]} {
  puts "clock_arrival_trace: not set: [join $unset {, }]"
  exit 1
}

read_db $::env(TRACE_DB)
read_timing slow
tee -variable log -quiet [list read_spef $::env(TRACE_SPEF)]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
if {[llength $warnings]} {
  error "$::env(TRACE_SPEF): [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
}
set ::clock_tree_built 1
read_constraints $sdc(func)
# arrivals exist only once timing has been updated
report_wns > /dev/null

set block [ord::get_db_block]
set port [$block findBTerm $::env(TRACE_CLOCK)]
if {$port eq "NULL"} {
  error "no port $::env(TRACE_CLOCK)"
}
set out [open $::env(TRACE_OUT) w]
puts $out "pin\tmaster\tnet\tarrival_ps\tx_dbu\ty_dbu"
set pins 0
set todo [list [$port getNet]]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set master [[$inst getMaster] getName]
    puts $out [join [list $name $master [$net getName] $arrival {*}[$inst getLocation]] \t]
    incr pins
    if {[regexp {^(BUF|INV|HB|AO22|ICG)} $master]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
}
close $out
if {$pins == 0} {
  error "no pin traced from port $::env(TRACE_CLOCK)"
}
puts "clock_arrival_trace: $pins pins of $::env(TRACE_CLOCK) written to $::env(TRACE_OUT)"
