source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
source flow/lib/load.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work_dir $::env(HANDOFF_WORK)
set liberty $::env(HANDOFF_LIBERTY)
set spef $::env(HANDOFF_SPEF)

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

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

set text [read_file $sdc($mode)]
set derate_commands [regexp -all -inline -line {^set_timing_derate .*$} $text]
if {![llength $derate_commands]} {
  error "$sdc($mode): no set_timing_derate"
}
set text [replace_line $text {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]} \
  {{set_drive 0 [all_inputs]}}]

# The port budgets count from the clock at its port here, as at a chip that
# reads the model. Against a reference pin inside the block, the derate of
# its clock path and the reconvergence credit would join the check values
# measured below (12.5 ps at coef_tx_ready on func SS). The writer itself
# leaves port delays out.
set budget_clocks [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]]
set text [regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]}]
set model_sdc $work_dir/${mode}_model.sdc
write_file $model_sdc $text

set ::clock_tree_built 1
read_constraints $model_sdc

# reference pins of the port budgets
foreach call $budget_clocks {
  eval [string range $call 1 end-1]
}
set handle [open $work_dir/[file rootname [file tail $liberty]].reference w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $handle "$clock $pin"
}
close $handle

# model
set library [file rootname [file tail $liberty]]
write_timing_model -library_name $library -cell_name $design $liberty.tmp
set text [read_file $liberty.tmp]

# forwarded clock
# The writer gives the tx_fclk output, on which tx_fclk_out is defined, arcs
# from that pin itself, which OpenSTA rejects as timing from an output. They
# are removed here and replaced below by an arc from core_clk.
regsub -all {\n      timing\(\) \{\n        related_pin : "tx_fclk";.*?\n      \}(?=\n)} $text {} text
if {[string first {related_pin : "tx_fclk"} $text] >= 0} {
  error "$liberty: an arc from tx_fclk is left"
}

# pin groups
proc pin_body {text pin} {
  set start [string first "\n    pin(\"$pin\") \{\n" $text]
  if {$start < 0} {
    error "no pin $pin in the model"
  }
  set end [string first "\n    \}\n" $text $start]
  return [list [expr {$start + 1}] $end]
}

proc add_arcs {text pin arcs} {
  lassign [pin_body $text $pin] start end
  return [string replace $text $end $end "\n$arcs\n"]
}

proc has_arcs {text pin} {
  lassign [pin_body $text $pin] start end
  return [expr {[string first "timing()" [string range $text $start $end]] >= 0}]
}

# load index of the output tables
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
  $text -> index]} {
  error "$liberty: no load template template_1"
}
set loads [split [string map {" " ""} $index] ,]

# latest (max) or earliest (min) arrival at a port of paths from one clock
# edge, relative to that edge
proc port_arrival {port clock edge transition {min_max max}} {
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  set mark [dict get {rise ^ fall v} $edge]
  set found ""
  set paths [$vertex path_iterator $transition $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name path_mark]} continue
    if {$name ne $clock || $path_mark ne $mark} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $min_max $transition arrival at $port from the $edge edge of $clock"
  }
  return [sta::time_sta_ui $found]
}

# delay and slew tables of ports over the template loads
# edges holds, for each port, the clock and edge that launch its rise and its
# fall. OpenSTA keeps the insertion of a generated clock across a change of
# load, so every arrival is searched again at each load. With the SPEF read,
# a port load below the constraints' 5 fF does not take effect, so the
# 2.88 fF entry holds the figure at 5 fF, about 2 ps pessimistic.
proc port_tables {edges loads {min_max max}} {
  set ports [dict keys $edges]
  foreach load $loads {
    set_load $load [get_ports $ports]
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    dict for {port port_edges} $edges {
      foreach transition {rise fall} clock_edge $port_edges {
        lappend values($port,$transition) [port_arrival $port {*}$clock_edge $transition $min_max]
        lappend values($port,${transition}_slew) [get_property [get_ports $port] slew_${min_max}_$transition]
      }
    }
  }
  set_load 5 [get_ports $ports]
  set tables {}
  foreach port $ports {
    foreach key {rise rise_slew fall fall_slew} {
      dict set tables $port $key $values($port,$key)
    }
  }
  return $tables
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

proc table_group {name index values} {
  set numbers {}
  foreach value $values {
    lappend numbers [format %.5f $value]
  }
  return "        $name\(template_1) \{\n          index_1(\"$index\");\n          values(\"[join $numbers ,]\");\n        \}\n"
}

proc arc_group {note related kind index tables {transitions {rise fall}}} {
  set group "      timing() \{\n        /* $note */\n        related_pin : \"$related\";\n"
  if {$kind eq "combinational"} {
    append group "        timing_sense : positive_unate;\n"
  }
  append group "        timing_type : $kind;\n"
  foreach transition $transitions {
    append group [table_group cell_$transition $index [dict get $tables $transition]]
    append group [table_group ${transition}_transition $index [dict get $tables ${transition}_slew]]
  }
  append group "      \}"
  return $group
}

# added arcs
# The writer leaves out the derates, so the added arcs are measured without
# them too, and every arc of the model is derated alike at the top.
foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# latency-free bounds
# The writer takes the capture clock's insertion off every setup value, also
# where the constraints bound the path with set_max_delay -ignore_clock_latency
# (every set_max_delay in them does), which makes such an arc optimistic by
# the insertion. Where the worst setup path from an input ends at such a bound
# (the resets, and in func scan_in[0], whose first flop is on hclk), its setup
# value is set to the check's setup time plus the delay from the port.
sta::worst_slack_cmd max
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  lassign [pin_body $text $name] start end
  set body [string range $text $start $end]
  set range [lindex [regexp -inline -indices {timing_type : setup_rising;\n\s*rise_constraint\(scalar\) \{\n\s*values\("[-0-9.]+"\);\n\s*\}\n(?:\s*fall_constraint\(scalar\) \{\n\s*values\("[-0-9.]+"\);\n)?} $body] 0]
  if {$range eq ""} continue
  set group [string range $body {*}$range]
  set transitions {}
  foreach transition {rise fall} {
    if {[string first ${transition}_constraint $group] >= 0} {
      lappend transitions $transition
    }
  }
  set values {}
  foreach transition $transitions {
    set path_end [lindex [find_timing_paths -${transition}_from $port -path_delay max] 0]
    if {$path_end eq "" || ![$path_end is_path_delay]} break
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set start_arrival ""
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {$start_arrival eq "" || [$path arrival] > $start_arrival} {
        set start_arrival [$path arrival]
      }
    }
    $paths finish
    lappend values [sta::time_sta_ui [expr {[$path_end margin] + [$path_end data_arrival_time] - $start_arrival}]]
  }
  if {[llength $values] != [llength $transitions]} continue
  foreach transition $transitions value $values {
    set pattern "(${transition}"
    append pattern {_constraint\(scalar\) \{\n\s*values\(")[-0-9.]+}
    regsub $pattern $group "\\1[format %.5f $value]" group
  }
  set group [string map [list "timing_type : setup_rising;\n" "timing_type : setup_rising;\n        /* set from STA of the final database, latency-free bound */\n"] $group]
  set body [string replace $body {*}$range $group]
  set text [string replace $text $start $end $body]
  puts "latency-free setup arc on $name: $transitions $values"
}

# forwarded clock arcs
# STA times the early edge of tx_fclk_out with the early slews and pin
# loads, which put it 15 to 18 ps before the late edge at SS on the same
# path. The clock therefore gets two more arcs with the earliest arrival, one
# for each edge, as every other output does.
proc clock_arcs {text kind note} {
  global loads index
  set edges {tx_fclk {{tx_fclk_out rise} {tx_fclk_out fall}}}
  set late [port_tables $edges $loads]
  set early [port_tables $edges $loads min]
  foreach transition {rise fall} {
    foreach value [dict get $early tx_fclk $transition] limit [dict get $late tx_fclk $transition] {
      if {$value > $limit + 0.5} {
        error "earliest $transition at tx_fclk, $value, lies after the latest, $limit"
      }
    }
  }
  set text [add_arcs $text tx_fclk [arc_group "added from STA of the final database, $note" \
    core_clk $kind $index [dict get $late tx_fclk]]]
  foreach transition {rise fall} {
    set text [add_arcs $text tx_fclk [arc_group "added from STA of the final database, earliest $transition, $note" \
      core_clk $kind $index [dict get $early tx_fclk] $transition]]
  }
  return $text
}

if {$mode eq "func"} {
  # pattern outputs and forwarded clock
  # The writer relates outputs only to clocks defined on input ports, and
  # tx_fclk is generated inside the block, so it writes no arc for pat_*. Each
  # gets an arc from the latest arrival at the port after a rising edge of
  # core_clk, which launches tx_fclk, through the divider, and its earliest
  # arcs below with the other outputs.
  set edges {}
  foreach port [port_names {pat_*}] {
    dict set edges $port {{tx_fclk rise} {tx_fclk rise}}
  }
  set tables [port_tables $edges $loads]
  foreach port [port_names {pat_*}] {
    set arcs [arc_group "added from STA of the final database, latest arrival after core_clk rises" \
      core_clk rising_edge $index [dict get $tables $port]]
    set text [add_arcs $text $port $arcs]
  }
  set text [clock_arcs $text rising_edge "insertion of tx_fclk_out through the divider"]
} else {
  # forwarded clock
  # In shift tx_fclk carries core_clk through the test mux, so both edges
  # follow the same edge of core_clk.
  set text [clock_arcs $text combinational "insertion of tx_fclk_out through the test mux"]

  # scan ports behind clock gates
  # OpenSTA passes no clock through an ICG whose SE pin is held at 1, so the
  # flops at some chain ends get no clock while scan_en is constant. A second
  # model is written with the constant moved from the scan_en port to the SE
  # pins of the scan flops, which leaves every gate passing its clock, and the
  # scan ports that lack arcs take theirs from it.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  set gated_model $work_dir/$library.gates_open.lib
  write_timing_model -library_name $library -cell_name $design $gated_model
  set gated_text [read_file $gated_model]
  if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
    $gated_text -> gated_index] || $gated_index ne $index} {
    error "$gated_model: load template differs from the model"
  }
  foreach port [port_names {scan_in[*] scan_out[*]}] {
    if {[has_arcs $text $port]} continue
    lassign [pin_body $gated_text $port] start end
    set body [string range $gated_text $start $end]
    set first [string first "      timing() \{" $body]
    if {$first < 0} {
      error "$gated_model: no arc on $port with the clock gates open"
    }
    set arcs [string range $body $first end-1]
    regsub -all {(\n      timing\(\) \{)} "\n$arcs" "\\1\n        /* added from STA of the final database with the clock gates open */" arcs
    set text [add_arcs $text $port [string range $arcs 1 end]]
  }
}

# earliest clock-to-output
# The writer gives each output one arc for each clock, from the latest
# arrival, which a top then uses for hold as well. Where an output is a
# choice among registers, as the coefficient data are (a queue entry picked
# by a read pointer), the earliest arrival lies up to 254 ps before the latest
# at SS (run r11), so hold at the top read up to 195 ps optimistic. Every
# rising-edge arc, the pattern and gated scan arcs added above included, gets
# a second one from the same clock pin with the earliest arrival. STA takes
# the later of the two arcs for setup and the earlier for hold.
# The earliest arrival is written as two arcs, one for each output
# transition, because OpenSTA takes a second arc with the same pins, type and
# transitions as the first for a copy of it and times both with the first
# one's tables (seen on run r11's func SS model: the hold difference stayed
# at 195.2 ps with one combined arc, and fell to 19.6 ps with the two).
# The pattern outputs are searched from the edges of tx_fclk, which launches
# them. In shift the clock gates are still open here, as for the gated arcs.
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
  }
}
set early_edges {}
set early_count 0
foreach port [all_outputs] {
  set name [get_name $port]
  if {$name eq "tx_fclk"} continue
  lassign [pin_body $text $name] start end
  set body [string range $text $start $end]
  foreach {-> related} [regexp -all -inline {related_pin : "([^"]+)";\n\s*timing_type : rising_edge;} $body] {
    if {![dict exists $clock_of_port $related]} {
      error "$liberty: arc on $name from $related, which is no clock port"
    }
    set clock [dict get $clock_of_port $related]
    if {$mode eq "func" && [string match pat_* $name]} {
      set clock tx_fclk
    }
    dict set early_edges $related $name [list [list $clock rise] [list $clock rise]]
  }
}
dict for {related edges} $early_edges {
  set tables [port_tables $edges $loads min]
  dict for {name -} $edges {
    # The earliest arrival never lies after the latest arc's.
    lassign [pin_body $text $name] start end
    set body [string range $text $start $end]
    set pattern "related_pin : \"$related\";"
    append pattern {\n\s*timing_type : rising_edge;\n\s*cell_rise\(template_\d+\) \{\n\s*index_1\("[^"]+"\);\n\s*values\("([^"]+)"\);}
    if {![regexp $pattern $body -> late]} {
      error "$liberty: no rise table of the arc on $name from $related"
    }
    foreach early [dict get $tables $name rise] value [split [string map {" " ""} $late] ,] {
      if {$early > $value + 0.5} {
        error "$liberty: earliest rise at $name from $related, $early, lies after the latest, $value"
      }
    }
    foreach transition {rise fall} {
      set arcs [arc_group "added from STA of the final database, earliest $transition after $related rises" \
        $related rising_edge $index [dict get $tables $name] $transition]
      set text [add_arcs $text $name $arcs]
    }
    incr early_count
  }
}
puts "earliest clock-to-output arcs: $early_count outputs"

# derates in the check values
# The writer leaves every derate out. A top's set_timing_derate -cell_delay
# then reaches the model's delay arcs as it reaches the cells inside, but not
# its setup and hold values, which are check arcs. Each check value of an
# input is therefore moved by the change in that input's worst slack when the
# block's own derates are applied, so that it holds the late data and early
# clock inside the block (or the reverse for hold).
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach key {max_rise max_fall min_rise min_fall} {
      dict set slacks [get_name $port] $key [get_property $port slack_$key]
    }
  }
  return $slacks
}

set underated [input_slacks]
foreach command $derate_commands {
  eval $command
}
set derated [input_slacks]

set derated_count 0
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  lassign [pin_body $text $name] start end
  set lines {}
  set related ""
  set check ""
  set transition ""
  set related_pins {max {} min {}}
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set check ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if {[regexp {^(\s*)timing_type : (\w+)_(rising|falling);} $line -> indent type]} {
      set classes {setup max recovery max hold min removal min}
      if {[dict exists $classes $type]} {
        set check [dict get $classes $type]
        dict lappend related_pins $check $related
        lappend lines $line "$indent/* block derates included */"
        continue
      }
    }
    if {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> transition table]} {
      if {$table ne "scalar"} {
        error "$liberty: check on $name from $related is a table, not a scalar"
      }
    }
    if {$check ne "" && $transition ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> before value after]} {
      set key ${check}_$transition
      set plain [dict get $underated $name $key]
      set with [dict get $derated $name $key]
      # A check that the constraints leave untimed keeps its value.
      if {$plain ne $with} {
        if {![string is double -strict $plain] || ![string is double -strict $with] || [string match -nocase *inf* $plain$with]} {
          error "$liberty: no $key slack from $name ($plain without derates, $with with them)"
        }
        set line $before[format %.5f [expr {$value + $plain - $with}]]$after
      }
      set transition ""
    }
    lappend lines $line
  }
  dict for {check pins} $related_pins {
    if {[llength [lsort -unique $pins]] > 1} {
      error "$liberty: $name has $check checks from [join [lsort -unique $pins] {, }], whose derates cannot be told apart"
    }
  }
  if {[llength [dict get $related_pins max]] || [llength [dict get $related_pins min]]} {
    set text [string replace $text $start $end [join $lines \n]]
    incr derated_count
  }
}
puts "derated check values on $derated_count inputs"

# every port that is timed has an arc
set required {tx_fclk}
if {$mode eq "func"} {
  lappend required {*}[port_names {pat_*}]
} else {
  lappend required {*}[port_names {scan_in[*] scan_out[*]}]
}
foreach port $required {
  if {![has_arcs $text $port]} {
    error "$liberty: no arc on $port"
  }
}

write_file $liberty.tmp $text
file rename -force $liberty.tmp $liberty
