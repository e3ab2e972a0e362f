source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work_dir $::env(HANDOFF_WORK)
set liberty $::env(HANDOFF_LIBERTY)
set spef $::env(HANDOFF_SPEF)

# typical libraries
# The settings name only the sign-off corners, and the TT files of the kit
# carry the same names with TT in place of SS.
set libs(typical) [string map {_SS_ _TT_} $libs(slow)]

# database and parasitics
# Exactly one corner is loaded. With several, OpenSTA gives the model of the
# fast corner the slow clock-to-output times, which hides hold at the top.
read_db $::env(HANDOFF_DB)
read_timing $corner
tee -variable log -quiet [list read_spef $spef]
puts -nonewline $log
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
if {[llength $warnings]} {
  error "$spef: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
}

# model constraints
# write_timing_model adds the delay of an input's driving cell to every arc
# that starts there, clock arcs included. The model is therefore written from
# a copy of the mode's constraints in which every input has zero drive, so
# that the chip's own drivers are not counted twice.
proc replace_line {text line replacement} {
  set lines [split $text \n]
  set at [lsearch -all -exact $lines $line]
  if {[llength $at] != 1} {
    error "expected the line '$line' exactly once, found it [llength $at] times"
  }
  return [join [lreplace $lines $at $at {*}$replacement] \n]
}

set handle [open $sdc($mode)]
set text [read $handle]
close $handle
set text [replace_line $text {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]} \
  {{set_drive 0 [all_inputs]}}]
set model_sdc $work_dir/${mode}_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_constraints $model_sdc

# reference pins of the port budgets
set handle [open $work_dir/[file rootname [file tail $liberty]].reference w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $handle "$clock $pin"
}
close $handle

# model
set library [file rootname [file tail $liberty]]
write_timing_model -library_name $library -cell_name $design $liberty.tmp

# forwarded clock
# The model gives the tx_fclk output, on which tx_fclk_out is defined, arcs
# from that pin itself, which OpenSTA rejects as timing from an output. They
# are removed, so tx_fclk is left without arcs like the pattern outputs.
set handle [open $liberty.tmp]
set text [read $handle]
close $handle
regsub -all {\n      timing\(\) \{\n        related_pin : "tx_fclk";.*?\n      \}(?=\n)} $text {} text
if {[string first {related_pin : "tx_fclk"} $text] >= 0} {
  error "$liberty: an arc from tx_fclk is left"
}
set handle [open $liberty.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $liberty.tmp $liberty
