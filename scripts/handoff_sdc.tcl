source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
source flow/lib/load.tcl
source flow/lib/checks.tcl

set mode $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK)
set written $::env(HANDOFF_SDC)
set reference_path $work_dir/${mode}_timing.txt
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set annotated_commands [concat $exception_commands set_case_analysis set_disable_timing set_timing_derate]

proc read_parasitics {path} {
  tee -variable log -quiet [list read_spef $path]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$path: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

proc object_name {object} {
  if {![regexp {^_[0-9a-f]+_p_\w+$} $object]} {
    return $object
  }
  foreach command {get_full_name get_name} {
    if {![catch {$command $object} name]} {
      return $name
    }
  }
  return $object
}

# A constraint as {command flags positional}, with every object list turned
# into a sorted list of names and every number into one form, so that the
# command as the SDC gave it and as write_sdc wrote it can be compared.
proc normalize {words} {
  set valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
  set flags {}
  set positional {}
  set rest [lassign $words command]
  while {[llength $rest]} {
    set rest [lassign $rest word]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $valued} {
        set rest [lassign $rest value]
        if {$word eq "-through"} {
          dict lappend flags $word {*}[names_of $value]
        } else {
          dict set flags $word [names_of $value]
        }
      } else {
        dict set flags $word {}
      }
    } else {
      lappend positional [names_of $word]
    }
  }
  return [list $command $flags $positional]
}

proc names_of {value} {
  if {[string is double -strict $value]} {
    return [list [format %.6g $value]]
  }
  set names {}
  foreach item $value {
    foreach object $item {
      lappend names [object_name $object]
    }
  }
  return [lsort -unique $names]
}

proc shares {first second} {
  if {![llength $first] && ![llength $second]} {
    return 1
  }
  foreach name $first {
    if {$name in $second} {
      return 1
    }
  }
  return 0
}

# write_sdc merges exceptions that differ in one list and splits some by
# object, so a written constraint matches every original one of the same
# command and flags whose object lists overlap its own.
proc same_constraint {written original} {
  lassign $written command flags positional
  lassign $original original_command original_flags original_positional
  if {$command ne $original_command || [lsort [dict keys $flags]] ne [lsort [dict keys $original_flags]]} {
    return 0
  }
  if {[llength $positional] != [llength $original_positional]} {
    return 0
  }
  dict for {flag names} $flags {
    if {![shares $names [dict get $original_flags $flag]]} {
      return 0
    }
  }
  foreach names $positional original_names $original_positional {
    if {![shares $names $original_names]} {
      return 0
    }
  }
  return 1
}

# The comment lines above each constraint of the SDC, in the order of the
# file. A run of commands under one comment shares it.
proc written_reasons {path commands} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set reasons {}
  set comment {}
  set pending ""
  set complete 1
  foreach line $lines {
    set trimmed [string trim $line]
    if {!$complete} {
      append pending \n$line
      set complete [expr {[info complete $pending] && [string index $pending end] ne "\\"}]
      continue
    }
    if {$trimmed eq ""} {
      set comment {}
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      if {$pending ne ""} {
        set comment {}
        set pending ""
      }
      lappend comment $trimmed
      continue
    }
    set pending $line
    set complete [expr {[info complete $pending] && [string index $pending end] ne "\\"}]
    if {[lindex [split $trimmed] 0] in $commands} {
      lappend reasons $comment
    }
  }
  return $reasons
}

# Worst setup and hold slack, total negative slack and endpoint count per
# capture clock, with the slack of every endpoint and of every port, in ps.
proc timing_summary {} {
  set summary {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach delay {max min} {
      set paths [find_timing_paths -to $clock -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst ""
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set summary "endpoint $name $delay $endpoint" $slack
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      dict set summary "group $name $delay worst" [expr {$worst eq "" ? "none" : $worst}]
      dict set summary "group $name $delay total" $total
      dict set summary "group $name $delay endpoints" [llength $paths]
    }
  }
  # The netlist has no supply ports, so the database's are left out.
  set block [ord::get_db_block]
  foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [get_full_name $port]]
    foreach delay {max min} {
      dict set summary "port [get_full_name $port] $delay" [get_property $pin slack_$delay]
    }
  }
  return $summary
}

switch $::env(HANDOFF_STEP) {
  write {
    read_db $::env(HANDOFF_DB)
    read_timing slow
    read_parasitics $::env(HANDOFF_SPEF)

    # The trace records each constraint with its objects found, in order, so
    # that the reasons in the SDC can be matched to what write_sdc writes.
    set recorded {}
    proc record_constraint {command operation} {
      lappend ::recorded $command
    }
    foreach command $annotated_commands {
      trace add execution $command enter record_constraint
    }
    set ::clock_tree_built 1
    read_constraints $sdc($mode)
    foreach command $annotated_commands {
      trace remove execution $command enter record_constraint
    }

    # The read-back must give the same check_setup findings, which are none
    # in func. In shift the block's own SDC already leaves scan flop D and SI
    # pins, SRAM inputs and scan outputs unconstrained in OpenSTA.
    catch {check_constraints $work_dir/${mode}_check_setup_block.txt}

    set reasons [written_reasons $sdc($mode) $annotated_commands]
    if {[llength $reasons] != [llength $recorded]} {
      error "$sdc($mode): [llength $reasons] constraints in the text, [llength $recorded] read"
    }
    set originals {}
    foreach command $recorded reason $reasons {
      lappend originals [list [normalize $command] $reason]
    }

    write_sdc -no_timestamp -digits 4 $written.raw
    set handle [open $written.raw]
    set raw [read $handle]
    close $handle

    # resolved constraints with their reasons
    # Section banners of write_sdc are dropped. Each written constraint gets
    # the comments of every original constraint that it stands for.
    set lines [list "set_units -time ps -capacitance fF"]
    set used {}
    set pending ""
    set referenced 0
    set last_notes {}
    foreach line [split [string trimright $raw \n] \n] {
      if {$pending eq ""} {
        if {[string index $line 0] eq "#"} continue
        set pending $line
      } else {
        append pending \n$line
      }
      if {![info complete $pending] || [string index $pending end] eq "\\"} continue
      set text $pending
      set pending ""
      set flat [string map [list \\\n " "] $text]
      set command [lindex [split $flat] 0]
      if {$command in $annotated_commands} {
        set body [string range $flat [string length $command] end]
        set normal [normalize [concat $command [uplevel #0 "list $body"]]]
        set notes {}
        set index 0
        foreach original $originals {
          if {[same_constraint $normal [lindex $original 0]]} {
            dict set used $index 1
            foreach note [lindex $original 1] {
              if {$note ni $notes} {
                lappend notes $note
              }
            }
          }
          incr index
        }
        if {![llength $notes] && $command in $exception_commands} {
          error "no written reason for the exception: [string range $text 0 200]"
        }
        if {$notes ne $last_notes} {
          lappend lines {*}$notes
        }
        set last_notes $notes
      } elseif {!$referenced && [string match "set_*put_delay *-reference_pin *" $text]} {
        lappend lines "# Port budgets against a mean clock arrival count from the clock pin of" \
          "# the register nearest that mean, found on the built tree at SS."
        set referenced 1
      }
      if {$command ni $annotated_commands} {
        set last_notes {}
      }
      lappend lines $text
    }
    set index 0
    foreach original $originals {
      lassign $original normal reason
      if {[lindex $normal 0] in $exception_commands && ![dict exists $used $index]} {
        error "exception [lindex $normal 0] [lindex $normal 1] is not in the written SDC"
      }
      incr index
    }
    set handle [open $written.tmp w]
    puts $handle [join $lines \n]
    close $handle
    foreach pattern {{^\s*source\M} at_mean_arrival /opt/signoff clock_tree_built} {
      if {[regexp -line $pattern [join $lines \n]]} {
        error "$written.tmp still calls on the sign-off helper, it matches $pattern"
      }
    }

    set handle [open $reference_path.tmp w]
    dict for {key value} [timing_summary] {
      puts $handle [list $key $value]
    }
    close $handle
    file rename -force $reference_path.tmp $reference_path
    file rename -force $written.tmp $written
    file delete $written.raw
    puts "sdc: $mode written, [llength $lines] lines"
  }

  check {
    # netlist alone, as at the chip
    read_physical
    read_timing slow
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
    read_parasitics $::env(HANDOFF_SPEF)
    read_constraints $written
    if {[namespace exists ::clock_arrival] || [llength [info procs ::at_mean_arrival]]} {
      error "the sign-off helper is loaded in the read-back session"
    }
    set clean [expr {![catch {check_constraints $work_dir/${mode}_check_setup.txt}]}]
    set findings {}
    foreach kind {block {}} {
      set handle [open $work_dir/${mode}_check_setup[expr {$kind eq "" ? "" : "_$kind"}].txt]
      lappend findings [string trim [read $handle]]
      close $handle
    }
    if {[lindex $findings 0] ne [lindex $findings 1]} {
      error "check_setup differs from that of the block's SDC, see $work_dir/${mode}_check_setup.txt"
    }
    set first [lindex [split [lindex $findings 0] \n] 0]
    set setup_note [expr {$clean ? "check_setup clean" : "check_setup as with the block's SDC ($first)"}]

    set handle [open $reference_path]
    set reference {}
    foreach line [split [string trim [read $handle]] \n] {
      dict set reference {*}$line
    }
    close $handle
    set summary [timing_summary]

    # Slacks must agree to 0.5 ps. write_sdc rounds every value to 4 digits
    # after the point in ps, and both sessions read the same SPEF, so any
    # larger difference comes from the constraints.
    set tolerance 0.5
    set differences {}
    set largest 0.0
    dict for {key value} $reference {
      if {![dict exists $summary $key]} {
        lappend differences "$key: $value with the block's SDC, missing with the written one"
        continue
      }
      set other [dict get $summary $key]
      if {[string is double -strict $value] && [string is double -strict $other]} {
        if {abs($value) > 1e20 && abs($other) > 1e20} continue
        set largest [expr {max($largest, abs($value - $other))}]
        if {abs($value - $other) <= $tolerance} continue
      } elseif {$value eq $other} {
        continue
      }
      lappend differences "$key: $value with the block's SDC, $other with the written one"
    }
    dict for {key value} $summary {
      if {![dict exists $reference $key]} {
        lappend differences "$key: missing with the block's SDC, $value with the written one"
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row {}
      foreach delay {max min} {
        set worst [dict get $summary "group $name $delay worst"]
        set base [dict get $reference "group $name $delay worst"]
        lappend row [expr {$worst eq "none" ? "none" : [format "%.1f ps" $worst]}] \
          [expr {$base eq "none" ? "none" : [format "%.1f ps" $base]}] [dict get $summary "group $name $delay endpoints"]
      }
      puts [format "sdc: %s %-12s setup %s (block's SDC %s) at %d endpoints, hold %s (%s) at %d" $mode $name {*}$row]
    }
    if {[llength $differences]} {
      foreach kind {group port} {
        puts [join [lsearch -all -inline -glob $differences "$kind *"] \n]
      }
      puts [join [lrange [lsearch -all -inline -glob $differences "endpoint *"] 0 9] \n]
      error "[llength $differences] timing figures differ by more than $tolerance ps"
    }
    puts "sdc: $mode [file tail $written] read back on the netlist, $setup_note, [dict size $summary] slacks within $tolerance ps (largest difference [format %.3f $largest] ps)"
  }
}
