set port $::env(MODELS_PORT)
set shift 200.0

set handle [open $::env(MODELS_GOOD)]
set text [read $handle]
close $handle

# setup arc of the port
set start [string first "\n    pin(\"$port\") \{\n" $text]
if {$start < 0} {
  error "$::env(MODELS_GOOD): no pin $port"
}
set end [string first "\n    \}\n" $text $start]
set body [string range $text $start $end]
if {![regexp -indices {timing_type : setup_rising;\n(?:\s*/\*[^\n]*\*/\n)*\s*rise_constraint\(scalar\) \{\n\s*values\("([-0-9.]+)"\);\n\s*\}\n\s*fall_constraint\(scalar\) \{\n\s*values\("([-0-9.]+)"\);} \
  $body -> rise fall]} {
  error "$::env(MODELS_GOOD): no scalar setup arc on $port"
}

# both values later by the shift, the fall first so that the rise indices hold
foreach range [list $fall $rise] {
  lassign $range first last
  set value [string range $body $first $last]
  set body [string replace $body $first $last [format %.5f [expr {$value + $shift}]]]
}
set text [string replace $text $start $end $body]

set handle [open $::env(MODELS_BAD) w]
puts -nonewline $handle $text
close $handle
puts "models_bad_arc: setup arc of $port made [format %.0f $shift] ps longer in $::env(MODELS_BAD)"
