set work_dir $::env(COMPARE_WORK)
set runs $::env(COMPARE_RUNS)
set bound $::env(COMPARE_BOUND)
set pessimism $::env(COMPARE_PESSIMISM)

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
  set credits {}
  set clock {}
  set number {(-?\d+\.\d+|none)}
  foreach line $lines {
    if {[regexp "^port (\\S+) $number $number\$" $line -> name setup hold]} {
      dict set ports $name [list $setup $hold]
    } elseif {[regexp "^credit (\\S+) $number $number\$" $line -> name setup hold]} {
      dict set credits $name [list $setup $hold]
    } elseif {[regexp "^clock tx_fclk (rise|fall) (max|min) $number\$" $line -> transition side time]} {
      dict set clock "$transition $side" $time
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  if {![dict size $ports] || [dict size $clock] != 4} {
    error "$path: [dict size $ports] ports and [dict size $clock] clock arrivals"
  }
  return [list $ports $clock $credits]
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

# expr would drop the sign of a positive difference
proc signed {value} {
  if {$value eq ""} {
    return -
  }
  return [format %+.1f $value]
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
    lassign [read_report $work_dir/netlist_${mode}_$tag.txt] netlist_ports netlist_clock netlist_credits
    lassign [read_report $work_dir/model_${mode}_$tag.txt] model_ports model_clock
    if {![dict size $netlist_credits]} {
      error "$work_dir/netlist_${mode}_$tag.txt: no reconvergence credit"
    }
  } message]} {
    lappend rows [list $mode $tag all - - - - - - "FAIL, $message"]
    incr failures
    continue
  }

  foreach {group patterns} $groups {
    set timed 0
    set credit 0.0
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
      set port_credits {0.0 0.0}
      if {[dict exists $netlist_credits $name]} {
        set port_credits [dict get $netlist_credits $name]
      }
      foreach check {setup hold} netlist_slack $slacks model_slack [dict get $model_ports $name] port_credit $port_credits {
        if {$netlist_slack eq "none" && $model_slack eq "none"} continue
        if {$netlist_slack eq "none" || $model_slack eq "none"} {
          lappend problems "$name $check is timed in the [expr {$model_slack eq {none} ? {netlist only} : {model only}}]"
          continue
        }
        if {$port_credit eq "none"} {
          lappend problems "$name $check has no reconvergence credit"
          continue
        }
        incr timed
        set credit [expr {max($credit, $port_credit)}]
        set difference [expr {$model_slack - ($netlist_slack - $port_credit)}]
        set worst [worse [set $check] $difference]
        if {$worst != [set $check]} {
          set $check $worst
          set ${check}_port $name
        }
        if {$difference > $bound} {
          lappend problems "$check differs by [format %+.1f $difference] ps at $name, optimistic"
        } elseif {$difference < -$pessimism} {
          lappend problems "$check differs by [format %+.1f $difference] ps at $name, pessimistic"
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
    set result PASS
    if {[llength $problems]} {
      set result "FAIL, [join [lrange $problems 0 2] {; }][expr {[llength $problems] > 3 ? " and [expr {[llength $problems] - 3}] more" : ""}]"
      incr failures
    }
    set setup_text [signed $setup]
    set hold_text [signed $hold]
    lappend rows [list $mode $tag $group $timed [format %.1f $credit] $setup_text $setup_port $hold_text $hold_port $result]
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
  set late_text [signed $late]
  set early_text [signed $early]
  lappend rows [list $mode $tag "forwarded clock" 4 - $late_text "tx_fclk late" $early_text "tx_fclk early" $result]
}

set format "%-6s %-3s %-16s %6s %7s %8s %-22s %8s %-22s %s"
set lines [list [format $format mode tag group checks credit setup "worst at" hold "worst at" result]]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines "" "Differences are model less netlist slack in ps, with the netlist's largest clock reconvergence credit" \
  "in the group (credit) taken out, and arrival for the forwarded clock. A port may be $bound ps optimistic" \
  "and $pessimism ps pessimistic, the forwarded clock $bound ps either way."
set table [join $lines \n]
puts $table
set handle [open $work_dir/compare.txt w]
puts $handle $table
close $handle

if {$failures} {
  puts "compare: FAIL, $failures of [llength $rows] rows fail"
  exit 1
}
puts "compare: PASS, [llength $rows] rows within $bound ps optimistic and $pessimism ps pessimistic"
