set work_dir $::env(COMPARE_WORK)
set runs $::env(COMPARE_RUNS)
set bound $::env(COMPARE_BOUND)

# port groups, by mode
# In shift the constraints cut every path from cap_* and hold the resets
# constant, so those groups must be untimed both ways there.
set groups {
  capture {cap_*}
  pattern {pat_*}
  coefficient {coef_*}
  ahb {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
  scan {scan_in* scan_out* scan_en test_mode}
  reset {core_rst_n rx_rst_n}
}
set untimed {{shift capture} {shift reset}}

proc read_report {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty report $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set ports {}
  set clock {}
  set number {(-?\d+\.\d+|none)}
  foreach line $lines {
    if {[regexp "^port (\\S+) $number $number\$" $line -> name setup hold]} {
      dict set ports $name [list $setup $hold]
    } elseif {[regexp "^clock tx_fclk (rise|fall) (max|min) $number\$" $line -> transition side time]} {
      dict set clock "$transition $side" $time
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  if {![dict size $ports] || [dict size $clock] != 4} {
    error "$path: [dict size $ports] ports and [dict size $clock] clock arrivals"
  }
  return [list $ports $clock]
}

proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# worst difference, model less netlist, by magnitude
proc worse {current difference} {
  if {$current eq "" || abs($difference) > abs($current)} {
    return $difference
  }
  return $current
}

set failures 0
set rows {}
foreach run $runs {
  lassign [split $run _] mode tag
  if {[catch {
    lassign [read_report $work_dir/netlist_${mode}_$tag.txt] netlist_ports netlist_clock
    lassign [read_report $work_dir/model_${mode}_$tag.txt] model_ports model_clock
  } message]} {
    lappend rows [list $mode $tag all - - - - "FAIL, $message"]
    incr failures
    continue
  }

  foreach {group patterns} $groups {
    set timed 0
    set setup ""
    set hold ""
    set setup_port ""
    set hold_port ""
    set problems {}
    dict for {name slacks} $netlist_ports {
      if {[group_of $name] ne $group} continue
      if {![dict exists $model_ports $name]} {
        lappend problems "$name is not in the model"
        continue
      }
      foreach check {setup hold} netlist_slack $slacks model_slack [dict get $model_ports $name] {
        if {$netlist_slack eq "none" && $model_slack eq "none"} continue
        if {$netlist_slack eq "none" || $model_slack eq "none"} {
          lappend problems "$name $check is timed in the [expr {$model_slack eq {none} ? {netlist only} : {model only}}]"
          continue
        }
        incr timed
        set difference [expr {$model_slack - $netlist_slack}]
        set worst [worse [set $check] $difference]
        if {$worst != [set $check]} {
          set $check $worst
          set ${check}_port $name
        }
      }
    }
    if {[list $mode $group] in $untimed} {
      if {$timed} {
        lappend problems "$timed checks are timed, none expected"
      }
    } elseif {!$timed} {
      lappend problems "no port is timed"
    }
    foreach check {setup hold} {
      if {[set $check] ne "" && abs([set $check]) > $bound} {
        lappend problems "$check differs by [format %.1f [set $check]] ps at [set ${check}_port]"
      }
    }
    set result PASS
    if {[llength $problems]} {
      set result "FAIL, [join [lrange $problems 0 2] {; }][expr {[llength $problems] > 3 ? " and [expr {[llength $problems] - 3}] more" : ""}]"
      incr failures
    }
    set setup_text [expr {$setup eq "" ? "-" : [format %+.1f $setup]}]
    set hold_text [expr {$hold eq "" ? "-" : [format %+.1f $hold]}]
    lappend rows [list $mode $tag $group $timed $setup_text $setup_port $hold_text $hold_port $result]
  }

  # forwarded clock, latest and earliest arrival at the pin
  set late ""
  set early ""
  set problems {}
  dict for {key netlist_time} $netlist_clock {
    set model_time [dict get $model_clock $key]
    if {$netlist_time eq "none" || $model_time eq "none"} {
      lappend problems "no $key arrival in the [expr {$netlist_time eq {none} ? {netlist} : {model}}]"
      continue
    }
    set difference [expr {$model_time - $netlist_time}]
    if {[lindex $key 1] eq "max"} {
      set late [worse $late $difference]
    } else {
      set early [worse $early $difference]
    }
  }
  foreach side {late early} {
    if {[set $side] ne "" && abs([set $side]) > $bound} {
      lappend problems "$side arrival differs by [format %.1f [set $side]] ps"
    }
  }
  set result PASS
  if {[llength $problems]} {
    set result "FAIL, [join $problems {; }]"
    incr failures
  }
  set late_text [expr {$late eq "" ? "-" : [format %+.1f $late]}]
  set early_text [expr {$early eq "" ? "-" : [format %+.1f $early]}]
  lappend rows [list $mode $tag "forwarded clock" 4 $late_text "tx_fclk late" $early_text "tx_fclk early" $result]
}

set format "%-6s %-3s %-16s %6s %8s %-22s %8s %-22s %s"
set lines [list [format $format mode tag group checks setup "worst at" hold "worst at" result]]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines "" "Differences are model less netlist slack in ps (arrival for the forwarded clock), bound $bound ps."
set table [join $lines \n]
puts $table
set handle [open $work_dir/compare.txt w]
puts $handle $table
close $handle

if {$failures} {
  puts "compare: FAIL, $failures of [llength $rows] rows fail"
  exit 1
}
puts "compare: PASS, [llength $rows] rows within $bound ps"
