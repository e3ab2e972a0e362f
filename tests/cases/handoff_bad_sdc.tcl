set handle [open $::env(GOOD_SDC)]
set lines [split [read $handle] \n]
close $handle

# the -max input delay of one coefficient input
set pattern {^set_input_delay .* -max .*\[get_ports \{coef_tx_ready\}\]$}
set found [lsearch -all -regexp $lines $pattern]
if {[llength $found] != 1} {
  error "$::env(GOOD_SDC): [llength $found] lines match $pattern, not one"
}
set lines [lreplace $lines $found $found]

set handle [open $::env(BAD_SDC) w]
puts -nonewline $handle [join $lines \n]
close $handle
