foreach name {MEASURE_DB MEASURE_SPEF MEASURE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "measure_targets: $name is not set"
    exit 1
  }
}
set db_path $::env(MEASURE_DB)
set spef_path $::env(MEASURE_SPEF)
set report_path $::env(MEASURE_REPORT)
set handoff_path [expr {[info exists ::env(MEASURE_HANDOFF)] ? $::env(MEASURE_HANDOFF) : ""}]
set work_dir [file dirname $report_path]
file mkdir $work_dir

set lines {}
set failures 0
set missing {}
set results {}
set handoff {}

proc report {target figure limit passed} {
  if {!$passed} {
    incr ::failures
  }
  set line [format "%-20s %s, limit %s  %s" $target $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
  dict set ::results $target [list $figure $passed]
  lappend ::lines $line
  puts $line
}

# A target fails with the reason when its inputs are missing, when its body
# stops with an error or when it gives anything but {figure passed}.
proc measure {target limit needs body} {
  foreach need $needs {
    if {[dict exists $::missing $need]} {
      report $target "cannot measure: [dict get $::missing $need]" $limit 0
      return
    }
  }
  if {[catch {uplevel #0 $body} result]} {
    report $target "cannot measure: [lindex [split $result \n] 0]" $limit 0
    return
  }
  if {[llength $result] != 2 || [lindex $result 0] eq "" || ![string is boolean -strict [lindex $result 1]]} {
    report $target "cannot measure: no figure and verdict from the check" $limit 0
    return
  }
  report $target [lindex $result 0] $limit [lindex $result 1]
}

# settings and database
if {[catch {
  source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
  source flow/lib/load.tcl
} message]} {
  dict set missing database "cannot read the flow settings: $message"
} elseif {![file isfile $db_path]} {
  dict set missing database "no database $db_path"
} elseif {[catch {read_db $db_path} message]} {
  dict set missing database "cannot read $db_path: $message"
}
if {[dict exists $missing database]} {
  dict set missing timing [dict get $missing database]
}

# OpenSTA reads a SPEF node of a net that shares its name with an instance
# as a pin of that instance, and drops it with warning STA-1652. Such a
# database fails here, and every warning while reading fails too.
proc read_parasitics {path} {
  set block [ord::get_db_block]
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    error "[llength $shared] nets share their name with an instance, first [lindex $shared 0]"
  }
  tee -variable log -quiet [list read_spef $path]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$path: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# timing at SS
# One corner only is loaded, because with two the latency of a generated
# clock mixes the corners.
if {![dict exists $missing timing]} {
  if {[catch {read_timing slow} message]} {
    dict set missing timing "cannot read the SS libraries: $message"
  } elseif {![file isfile $spef_path]} {
    dict set missing timing "no SPEF $spef_path"
  } elseif {[catch {read_parasitics $spef_path} message]} {
    dict set missing timing "cannot read parasitics: $message"
  } else {
    set ::clock_tree_built 1
    if {[catch {read_constraints $sdc(func)} message]} {
      dict set missing timing "cannot read the constraints: $message"
    }
  }
}
if {![dict exists $missing timing]} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      dict set missing timing "clock [get_name $clock] is not propagated"
    }
  }
  sta::worst_slack_cmd max
}

# Every timed arrival at a pin, as {clock edge network transition side ps}.
# The time counts from the clock's edge at its source, so a generated clock
# includes the path from its master's pin.
proc arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) (\(clock \w+\))?} [$path tag] -> clock mark network]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          lappend found [list $clock $edge [expr {$network ne ""}] $transition $side $time]
        }
        $paths finish
      }
    }
  }
  return $found
}

# The latest (max) or earliest (min) arrival that matches, or "".
proc pick {found side args} {
  set best ""
  foreach arrival $found {
    lassign $arrival clock edge network transition path_side time
    if {$path_side ne $side} continue
    set match 1
    foreach {key value} $args {
      if {[set $key] ni $value} {
        set match 0
      }
    }
    if {!$match} continue
    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
      set best $time
    }
  }
  return $best
}

# the clock edge that triggers a register or macro at this pin
proc active_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

# Late and early clock arrival at the active edge of every register and
# macro clock pin, as {clock {{pin late early macro} ...}}. Clock gates and
# muxes drive a clock of their own and are no sinks.
proc clock_sinks {} {
  set macro_masters {}
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_masters [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1 && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set sinks {}
  foreach pin [lsort -unique $pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set transition [active_transition $pin]
    if {$transition eq ""} continue
    set macro [expr {[get_property $cell ref_name] in $macro_masters}]
    set found [arrivals $pin]
    foreach clock [lsort -unique [lmap arrival $found {lindex $arrival 0}]] {
      set late [pick $found max clock $clock network 1 transition $transition]
      set early [pick $found min clock $clock network 1 transition $transition]
      if {$late eq "" || $early eq ""} continue
      dict lappend sinks $clock [list $pin $late $early $macro]
    }
  }
  return $sinks
}

# the rows with the largest and smallest value in column index
proc extremes {rows index} {
  set sorted [lsort -real -index $index $rows]
  return [list [lindex $sorted end] [lindex $sorted 0]]
}

proc ps {value} {
  return [format %.1f $value]
}

# clock sinks
# The divider flop is left out of the skew. It is the root of tx_fclk and
# takes core_clk early from its own branch off the trunk.
if {![dict exists $missing timing]} {
  if {[catch {
    set dividers {}
    foreach clock [all_clocks] {
      if {![get_property $clock is_generated]} continue
      foreach source [get_property $clock sources] {
        foreach start [get_fanin -to $source -startpoints_only -flat] {
          lappend dividers [get_full_name $start]
        }
      }
    }
    set sinks_by_clock [clock_sinks]
  } message]} {
    dict set missing sinks "cannot find the clock sinks: $message"
  } elseif {![dict exists $sinks_by_clock core_clk]} {
    dict set missing core_clk "no register or macro clock pin on core_clk"
  } else {
    set core_sinks [dict get $sinks_by_clock core_clk]
    set core_macros 0
    foreach sink $core_sinks {
      incr core_macros [lindex $sink 3]
    }
    if {!$core_macros} {
      dict set missing core_clk "no SRAM clock pin on core_clk"
    }
  }
}

set insertion_limit 350.0
measure "core_clk insertion" "$insertion_limit ps" {timing sinks core_clk} {
  lassign [extremes $core_sinks 1] latest
  lassign $latest pin late
  dict set ::handoff core_clk [list $late [get_full_name $pin] [llength $core_sinks] $core_macros]
  list [format "%s ps at %s, latest arrival at %d sinks of which %d SRAM pins (estimate, typical-only SRAM model)" \
    [ps $late] [get_full_name $pin] [llength $core_sinks] $core_macros] [expr {$late <= $insertion_limit}]
}

set skew_limit 80.0
measure "core_clk skew" "$skew_limit ps" {timing sinks core_clk} {
  set skew_sinks {}
  set registers {}
  set left_out {}
  foreach sink $core_sinks {
    if {[get_full_name [lindex $sink 0]] in $dividers} {
      lappend left_out [get_full_name [lindex $sink 0]]
      continue
    }
    lappend skew_sinks $sink
    if {![lindex $sink 3]} {
      lappend registers $sink
    }
  }
  set views {}
  foreach {view index} {late 1 early 2} {
    lassign [extremes $skew_sinks $index] high low
    lassign [extremes $registers $index] register_high register_low
    dict set views $view [list [expr {[lindex $high $index] - [lindex $low $index]}] \
      [get_full_name [lindex $high 0]] [get_full_name [lindex $low 0]] \
      [expr {[lindex $register_high $index] - [lindex $register_low $index]}]]
  }
  lassign [dict get $views late] late_skew latest earliest late_registers
  lassign [dict get $views early] early_skew
  set skew [expr {max($late_skew, $early_skew)}]
  list [format "%s ps over %d sinks, late %s from %s to %s, early %s, registers alone late %s, divider %s left out (estimate, typical-only SRAM model)" \
    [ps $skew] [llength $skew_sinks] [ps $late_skew] $earliest $latest [ps $early_skew] [ps $late_registers] \
    [expr {[llength $left_out] ? [join $left_out ", "] : "none"}]] \
    [expr {$skew <= $skew_limit}]
}

# The forwarded clock port carries tx_fclk_out, defined on it with tx_fclk as
# master. Both of its edges count, because the front end samples on the
# falling edge.
set divided_limit 420.0
measure "tx_fclk insertion" "$divided_limit ps" {timing sinks} {
  if {![dict exists $sinks_by_clock tx_fclk]} {
    error "no register clock pin on tx_fclk"
  }
  set divided_sinks [dict get $sinks_by_clock tx_fclk]
  lassign [extremes $divided_sinks 1] latest earliest
  set port [sta::find_pin tx_fclk]
  if {$port eq "NULL" || $port eq ""} {
    error "no tx_fclk port"
  }
  set port_found [arrivals $port]
  set port_rise [pick $port_found max clock {tx_fclk tx_fclk_out} network 1 transition rise]
  set port_fall [pick $port_found max clock {tx_fclk tx_fclk_out} network 1 transition fall]
  if {$port_rise eq "" || $port_fall eq ""} {
    error "no clock arrival at the tx_fclk port"
  }
  set worst [expr {max([lindex $latest 1], $port_rise, $port_fall)}]
  dict set ::handoff tx_fclk [list $worst [lindex $latest 1] [llength $divided_sinks] $port_rise $port_fall]
  list [format "%s ps, latest arrival from the core_clk pin at %d flops %s to %s ps, at the tx_fclk port %s rising and %s falling" \
    [ps $worst] [llength $divided_sinks] [ps [lindex $earliest 1]] [ps [lindex $latest 1]] [ps $port_rise] [ps $port_fall]] \
    [expr {$worst <= $divided_limit}]
}

set lanes {xi xq yi yq}

# pattern lanes
# The spread is taken over the late (max) arrivals of the 33 ports, each the
# later of its rise and fall, and again over the early (min) arrivals, and
# the larger counts. Arrivals are of data launched at the tx_fclk rising edge,
# from the core_clk pin.
set pattern_limit 40.0
measure "pattern lanes" "$pattern_limit ps in a lane" timing {
  set figures {}
  set worst ""
  foreach lane $lanes {
    set ports {}
    foreach port [get_ports -quiet "pat_${lane}_*"] {
      if {[regexp "^pat_${lane}_(data\\\[\\d+\\\]|valid)\$" [get_full_name $port]]} {
        lappend ports $port
      }
    }
    if {[llength $ports] != 33} {
      error "[llength $ports] pattern ports in lane $lane, not 33"
    }
    set late {}
    set early {}
    foreach port $ports {
      set name [get_full_name $port]
      set found [arrivals [sta::find_pin $name]]
      set others [lsearch -all -inline -not -index 0 $found tx_fclk]
      if {[llength $others]} {
        error "$name is launched by [lindex $others 0 0] as well"
      }
      set max [pick $found max clock tx_fclk edge rise network 0]
      set min [pick $found min clock tx_fclk edge rise network 0]
      if {$max eq "" || $min eq ""} {
        error "$name has no data launched by tx_fclk"
      }
      lappend late [list $name $max]
      lappend early [list $name $min]
    }
    lassign [extremes $late 1] late_high late_low
    lassign [extremes $early 1] early_high early_low
    set late_spread [expr {[lindex $late_high 1] - [lindex $late_low 1]}]
    set early_spread [expr {[lindex $early_high 1] - [lindex $early_low 1]}]
    set spread [expr {max($late_spread, $early_spread)}]
    lappend figures "$lane [ps $late_spread]/[ps $early_spread]"
    dict set ::handoff pattern $lane [list [llength $ports] [lindex $late_low 1] [lindex $late_high 1] $late_spread $early_spread]
    if {$worst eq "" || $spread > [lindex $worst 1]} {
      set worst [list $lane $spread]
    }
  }
  list [format "worst %s ps in %s, late/early spread of the 33 port arrivals %s ps" \
    [ps [lindex $worst 1]] [lindex $worst 0] [join $figures ", "]] [expr {[lindex $worst 1] <= $pattern_limit}]
}

# capture offsets
# Each capture flop is found from its port through the port buffer alone. The
# input delays are set to zero, so the data arrival at D counts from the data
# pin and the clock arrival at CK from the rx_fclk pin. Offsets are compared
# among late (max) arrivals and among early (min) arrivals, with the later or
# earlier of rise and fall at D, and the larger spread counts.
set lane_limit 20.0
set capture_limit 60.0
measure "capture offsets" "$lane_limit ps in a lane, $capture_limit ps over all" timing {
  set block [ord::get_db_block]
  set flops {}
  foreach lane $lanes {
    set ports {}
    foreach port [$block getBTerms] {
      if {[regexp "^cap_${lane}_(data\\\[\\d+\\\]|valid)\$" [$port getName]]} {
        lappend ports $port
      }
    }
    if {[llength $ports] != 33} {
      error "[llength $ports] capture ports in lane $lane, not 33"
    }
    foreach port $ports {
      set loads [[$port getNet] getITerms]
      if {[llength $loads] != 1} {
        error "[$port getName] drives [llength $loads] pins, not one port buffer"
      }
      set buffer [[lindex $loads 0] getInst]
      if {![get_property [get_cells [$buffer getName]] is_buffer]} {
        error "[$port getName] drives [$buffer getName], not a buffer"
      }
      set loads {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "the buffer of [$port getName] drives [llength $loads] pins, not one flop D"
      }
      set flop [[lindex $loads 0] getInst]
      set data [get_pins "[$flop getName]/D"]
      set clock_pin [get_pins -quiet -of_objects [get_cells [$flop getName]] -filter "direction == input && is_clock"]
      if {[llength $clock_pin] != 1} {
        error "[get_full_name $data] belongs to no register with one clock pin"
      }
      lappend flops [list $lane [$port getName] $data $clock_pin]
    }
  }

  set_input_delay -clock rx_fclk 0 [get_ports {cap_*}]
  sta::worst_slack_cmd max

  set offsets {}
  foreach flop $flops {
    lassign $flop lane port data clock_pin
    set transition [active_transition $clock_pin]
    set clock_found [arrivals $clock_pin]
    set data_found [arrivals $data]
    set clock_late [pick $clock_found max clock rx_fclk network 1 transition $transition]
    set clock_early [pick $clock_found min clock rx_fclk network 1 transition $transition]
    set data_late [pick $data_found max clock rx_fclk network 0]
    set data_early [pick $data_found min clock rx_fclk network 0]
    if {$transition eq "" || "" in [list $clock_late $clock_early $data_late $data_early]} {
      error "[get_full_name $clock_pin] or its D has no rx_fclk arrival"
    }
    lappend offsets [list $lane $port [expr {$clock_late - $data_late}] [expr {$clock_early - $data_early}]]
  }

  set figures {}
  set worst ""
  foreach lane $lanes {
    set rows [lsearch -all -inline -index 0 $offsets $lane]
    set spreads {}
    foreach index {2 3} {
      lassign [extremes $rows $index] high low
      lappend spreads [expr {[lindex $high $index] - [lindex $low $index]}]
    }
    set spread [tcl::mathfunc::max {*}$spreads]
    lappend figures "$lane [join [lmap value $spreads {ps $value}] /]"
    lassign [extremes $rows 2] high low
    dict set ::handoff capture $lane [list [llength $rows] [lindex $low 2] [lindex $high 2] {*}$spreads]
    if {$worst eq "" || $spread > [lindex $worst 1]} {
      set worst [list $lane $spread]
    }
  }
  set overall 0.0
  foreach index {2 3} {
    lassign [extremes $offsets $index] high low
    set overall [expr {max($overall, [lindex $high $index] - [lindex $low $index])}]
  }
  lassign [extremes $offsets 2] high low
  dict set ::handoff capture all [list [llength $offsets] [lindex $low 2] [lindex $high 2] $overall]
  list [format "worst lane %s ps in %s, all lanes %s ps, late/early spread of the 33 offsets %s ps, late offsets %s to %s ps over %d flops" \
    [ps [lindex $worst 1]] [lindex $worst 0] [ps $overall] [join $figures ", "] [ps [lindex $low 2]] [ps [lindex $high 2]] [llength $flops]] \
    [expr {[lindex $worst 1] <= $lane_limit && $overall <= $capture_limit}]
}

# cell counts and areas
# Taps, fillers and decaps (which the kit's LEF classes as spacers) and the
# SRAMs are left out of the SLVT count. Tie cells are counted.
set slvt_limit 35.0
measure "slvt share" "$slvt_limit%" database {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  # the share in each unit, for the report file (cells_by_unit.tcl names
  # each cell's unit), which the limit does not judge
  source scripts/cells_by_unit.tcl
  set ::slvt_units [dict create]
  dict for {inst unit} [cell_units [ord::get_db_block]] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [expr {[dict exists $::slvt_units $unit] ? [dict get $::slvt_units $unit] : {0 0}}] count fast
    incr count
    if {[string match $slvt_cells [[$inst getMaster] getName]]} {
      incr fast
    }
    dict set ::slvt_units $unit [list $count $fast]
  }
  list [format "%.1f%%, %d of %d standard cells, taps, fillers and decaps excluded" $share $slvt $cells] \
    [expr {$share <= $slvt_limit}]
}

# The window is the one that the core's 2.16 um height step leaves above 54%.
set utilization_window {54.0 54.5}
measure utilization "[join $utilization_window { to }]%" database {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0 || $macro_area <= 0 || $cell_area <= 0} {
    error "core, cell or macro area is zero"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  list [format "%.1f%%, cells and taps %.0f um2 and macros %.0f um2 over a core of %.0f um2, fillers excluded" \
    $utilization $cell_area $macro_area $core_area] \
    [expr {$utilization >= [lindex $utilization_window 0] && $utilization <= [lindex $utilization_window 1]}]
}

set handle [open $report_path w]
puts $handle "targets of $db_path at SS with the SDC derates, parasitics from $spef_path"
puts $handle [join $lines \n]
if {[info exists slvt_units]} {
  puts $handle ""
  puts $handle "SLVT share by unit (cells named by unit as in scripts/cells_by_unit.tcl)"
  puts $handle [format "%-20s %8s %8s %7s" unit cells SLVT share]
  foreach unit [lsort [dict keys $slvt_units]] {
    lassign [dict get $slvt_units $unit] count fast
    puts $handle [format "%-20s %8d %8d %6.1f%%" $unit $count $fast [expr {100.0 * $fast / $count}]]
  }
}
close $handle
if {$failures} {
  puts "measure_targets: $failures of [llength $lines] targets missed, see $report_path"
} else {
  puts "measure_targets: [llength $lines] targets met, see $report_path"
}

# hand-off report
# The report is written only when each of its figures was measured. A missed
# limit is shown in it and does not stop the hand-off, which goes on from the
# best routed database.
if {$handoff_path ne ""} {
  file delete $handoff_path
  set unmeasured {}
  foreach target {"capture offsets" "pattern lanes" "core_clk insertion" "tx_fclk insertion"} {
    if {![dict exists $results $target] || [string match "cannot measure*" [lindex [dict get $results $target] 0]]} {
      lappend unmeasured $target
    }
  }
  if {[llength $unmeasured]} {
    puts "measure_targets: no hand-off report, [join $unmeasured {, }] could not be measured"
    exit 1
  }

  proc verdict {value limit} {
    return [expr {$value <= $limit ? "PASS" : "FAIL"}]
  }
  set text [list "$design timing at the ports and clock pins" ""]
  lappend text "Measured on $db_path with the parasitics of $spef_path, in func mode" \
    "with the SS libraries and the derates of the block's SDC. Times are in ps." ""

  lappend text "Capture lanes. The sampling offset of a capture flop is the clock arrival" \
    "at CK less the data arrival at D, both counted from their pins at the same" \
    "rx_fclk edge. The spread is taken among late and among early arrivals, and" \
    "the larger counts." ""
  lappend text [format "%-6s %5s %22s %12s %12s %8s %6s  %s" lane flops "late offsets" "late spread" "early spread" spread limit verdict]
  foreach lane $lanes {
    lassign [dict get $handoff capture $lane] count low high late early
    set spread [expr {max($late, $early)}]
    lappend text [format "%-6s %5d %22s %12.1f %12.1f %8.1f %6.0f  %s" $lane $count "[ps $low] to [ps $high]" \
      $late $early $spread $lane_limit [verdict $spread $lane_limit]]
  }
  lassign [dict get $handoff capture all] count low high overall
  lappend text [format "%-6s %5d %22s %12s %12s %8.1f %6.0f  %s" all $count "[ps $low] to [ps $high]" "" "" \
    $overall $capture_limit [verdict $overall $capture_limit]] ""

  lappend text "Pattern lanes. The arrival at each pin is that of data launched at the" \
    "rising edge of tx_fclk, counted from the core_clk pin. The forwarded clock" \
    "leaves from the same tree, so the spread of a lane is its skew to tx_fclk." ""
  lappend text [format "%-6s %5s %22s %12s %12s %8s %6s  %s" lane pins "late arrivals" "late spread" "early spread" spread limit verdict]
  foreach lane $lanes {
    lassign [dict get $handoff pattern $lane] count low high late early
    set spread [expr {max($late, $early)}]
    lappend text [format "%-6s %5d %22s %12.1f %12.1f %8.1f %6.0f  %s" $lane $count "[ps $low] to [ps $high]" \
      $late $early $spread $pattern_limit [verdict $spread $pattern_limit]]
  }
  lappend text ""

  lappend text "Clock insertion, the latest arrival from the core_clk pin at the northeast" \
    "corner." ""
  lappend text [format "%-10s %9s %6s  %-7s  %s" clock insertion limit verdict "where"]
  lassign [dict get $handoff core_clk] late pin count macros
  lappend text [format "%-10s %9.1f %6.0f  %-7s  %s" core_clk $late $insertion_limit [verdict $late $insertion_limit] \
    "$pin, latest of $count sinks of which $macros are SRAM clock pins"]
  lassign [dict get $handoff tx_fclk] worst flops count rise fall
  lappend text [format "%-10s %9.1f %6.0f  %-7s  %s" tx_fclk $worst $divided_limit [verdict $worst $divided_limit] \
    "through the divider, [ps $flops] at the latest of $count flops, [ps $rise] and [ps $fall] at the tx_fclk port rising and falling"]
  lappend text "" "The SRAM views of the kit are typical-only, so the core_clk insertion, which" \
    "includes the SRAM clock pins, is an estimate."

  set handle [open $handoff_path.tmp w]
  puts $handle [join $text \n]
  close $handle
  file rename -force $handoff_path.tmp $handoff_path
  puts "measure_targets: hand-off report written to $handoff_path"
  exit 0
}
if {$failures} {
  exit 1
}
