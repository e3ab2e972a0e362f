source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
source flow/lib/load.tcl

set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set work_dir $::env(COMPARE_WORK)
set report $::env(COMPARE_REPORT)
set tag [file rootname [file tail $report]]
set libs(typical) [string map {_SS_ _TT_} $libs(slow)]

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

# Warnings stop the run, as in read_constraints, so that a library, netlist,
# parasitics or constraints file that is read only in part never gives a
# report. Standalone sta has no tee, so the output is caught by redirection.
proc read_quietly {path command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "$path: $message"
  }
  set warnings [regexp -all -inline -line {^(\[WARNING|Warning).*$} $log]
  if {[llength $warnings]} {
    error "$path: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# complete commands of a constraints file, comments dropped
proc sdc_commands {text} {
  set commands {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command $line \n
    if {[info complete $command]} {
      lappend commands [string trimright $command]
      set command ""
    }
  }
  if {$command ne ""} {
    error "incomplete command at the end of the constraints: $command"
  }
  return $commands
}

# constraints
# Both sides time every port against the clock at its own pin, because the
# mean-arrival reference pins of the port budgets lie inside the block and
# have no counterpart at the model. The offset is the same on both sides.
set commands {}
foreach command [sdc_commands [read_file $sdc($mode)]] {
  set command [regsub -all {\[at_mean_arrival (\w+)\]} $command {[list -clock \1]}]
  if {$side eq "model"} {
    # Exceptions on cells inside the block are already in the model's arcs,
    # and the divided clock starts at the model's tx_fclk pin.
    if {[regexp {get_cells|crossing_sources} $command]} continue
    set command [string map {{[get_pins u_tx_div.u_out/Y]} {[get_pins u_block/tx_fclk]}} $command]
  }
  lappend commands $command
}
if {$side eq "model" && $mode eq "func"} {
  # The model's pattern arcs start at every rising edge of core_clk, while
  # the pattern flops change only at those that raise tx_fclk. The hold check
  # is therefore moved one core_clk period later at the launch, which is the
  # relation that the netlist has through tx_fclk.
  lappend commands {set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks tx_fclk_out]}
}
set compare_sdc $work_dir/$tag.sdc
write_file $compare_sdc [join $commands \n]\n

# design
# The kit's message suppressions are written for OpenROAD, whose command
# standalone sta calls suppress_msg.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
read_timing $corner
if {$side eq "netlist"} {
  # The final database is read in OpenROAD rather than its Verilog netlist in
  # sta, because sta escapes the brackets in the netlist's instance names and
  # the shift constraints' patterns (u_core_reset.stage?1?*) then match nothing.
  read_db $::env(HANDOFF_DB)
  read_quietly $::env(HANDOFF_SPEF) [list read_spef $::env(HANDOFF_SPEF)]
} else {
  set liberty $::env(COMPARE_LIBERTY)
  read_quietly $liberty [list read_liberty $liberty]
  set library [file rootname [file tail $liberty]]
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    error "$liberty: no cell $design"
  }

  # one-instance wrapper
  # The supply pins stay open, because the model lists them as plain inputs.
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    if {$name in {VDD VSS}} continue
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set lines [list "module ${design}_wrapper ([join [dict keys $buses] {, }]);"]
  set connections {}
  dict for {name bits} $buses {
    set range ""
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend lines "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  lappend lines "  $design u_block (" [join $connections ",\n"] "  );" endmodule
  set wrapper $work_dir/$tag.v
  write_file $wrapper [join $lines \n]\n
  read_verilog $wrapper
  link_design ${design}_wrapper
}

set ::clock_tree_built 1
read_quietly $compare_sdc [list read_sdc $compare_sdc]

# scan flops behind clock gates
# OpenSTA passes no clock through an ICG whose SE pin is held at 1, so the
# constant is moved from the scan_en port to the scan flops' SE pins, as when
# the model was written. scan_en is still held through the shift, so no path
# from it is timed.
if {$side eq "netlist" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en]
}

# slack at every port and the forwarded clock at its pin
proc port_slacks {port} {
  set endpoint [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach check {max min} {
    set worst none
    foreach path_end [find_timing_paths $endpoint $port -path_delay $check -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
  }
  return $slacks
}

sta::worst_slack_cmd max
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set lines {}
set port_slack {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clocks && [get_property $port direction] eq "input"} continue
  dict set port_slack $name [port_slacks $port]
  lappend lines "port $name [join [dict get $port_slack $name] { }]"
}

set vertex [lindex [[sta::find_pin tx_fclk] vertices] 0]
set clock [sta::find_clock tx_fclk_out]
foreach transition {rise fall} {
  set mark [dict get {rise ^ fall v} $transition]
  foreach side_name {max min} {
    set found ""
    set paths [$vertex path_iterator $transition $side_name]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ tx_fclk_out ([v^]) } [$path tag] -> path_mark] || $path_mark ne $mark} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time $transition]}]]
      if {$found eq "" || ($side_name eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      set found none
    } else {
      set found [format %.2f $found]
    }
    lappend lines "clock tx_fclk $transition $side_name $found"
  }
}

# reconvergence credit
# The model's clock pins are the only points that its launch and capture
# clock paths share, so it never gets the credit that the netlist takes for
# the clock path inside the block ahead of the forwarded clock. Each output
# is timed again on the netlist without reconvergence, and the comparison
# takes the difference out.
if {$side eq "netlist"} {
  sta::set_crpr_enabled 0
  foreach port [all_outputs] {
    set name [get_name $port]
    set credits {}
    foreach slack [dict get $port_slack $name] plain [port_slacks $port] {
      lappend credits [expr {$slack eq "none" || $plain eq "none" ? "none" : [format %.2f [expr {$slack - $plain}]]}]
    }
    lappend lines "credit $name [join $credits { }]"
  }
  sta::set_crpr_enabled 1
}

write_file $report.tmp [join $lines \n]\n
file rename -force $report.tmp $report
puts "compare: $tag, [llength $lines] lines in $report"
