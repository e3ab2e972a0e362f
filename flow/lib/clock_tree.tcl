proc swap_flavour {from to} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $cell "_ASAP7_75t_${to}" twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no $to twin for $cell"
    }
    $inst swapMaster $master
    incr swapped
  }
  return $swapped
}

# The clock pins of every macro, as {instance pin net}, taken off their nets.
proc detach_macro_clocks {pins} {
  set detached {}
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni $pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# A buffer placed at x, y (microns) between the input net and a new net,
# which is returned. The net takes the suffix _out, because Verilog readers
# refuse a net and a cell of the same name.
proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc move_to_net {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock latency at a pin midway between early and late, in ps at the slow corner.
proc clock_latency {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {[dict get $found $clock slow] * 1e12}]
}

# Nets of the tree under root that only buffers drive, so that a macro on
# any of them sees the clock exactly as on the root net.
proc buffered_tree_nets {root} {
  set found [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [lsearch -exact $found $next] >= 0} continue
      lappend found $next
      lappend pending $next
    }
  }
  return $found
}

# Mean latency at the first few loads of a net, which includes its wire.
proc net_latency {net clock} {
  set values {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[llength $values] >= 4} break
    set latency [clock_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Each macro clock pin goes back onto the buffered tree of the net that it
# left, through a buffer of its own beside the pin. Only nets that the tree
# builder made are candidates. The hand-built trunk and taps lie above every
# register's subtree, and an SRAM hung there in run r06 arrived up to 140 ps
# ahead of the latest registers, against a skew target of 80 ps. The buffer's input is
# the tree net whose latency, plus the buffer's delay, comes closest to the
# mean latency of the macro's input registers less the lead. Every latency
# is measured on the tree as built, before any buffer is added.
proc hang_macro_clocks {detached clock_of_net lead buffer_delay max_distance master} {
  set block [ord::get_db_block]
  set plans {}
  set cache [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set clock [dict get $clock_of_net $net_name]
    lassign [iterm_location [$inst findITerm $pin]] x y

    set latencies {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk rclk wclk}} continue
      foreach start [get_pins -quiet [get_fanin -to [get_pins $inst_name/[[$iterm getMTerm] getName]] -startpoints_only -flat]] {
        set cell [get_cells -of_objects $start]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
        if {![llength $clock_pin]} continue
        set latency [clock_latency $clock_pin $clock]
        if {$latency ne ""} {
          lappend latencies $latency
        }
      }
    }
    if {![llength $latencies]} {
      error "$inst_name/$pin has no input register on $clock"
    }
    set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $lead}]

    set best ""
    set best_error ""
    foreach net [buffered_tree_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} continue
      lassign [iterm_location $driver] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $max_distance} continue
      if {![dict exists $cache $net]} {
        dict set cache $net [net_latency $net $clock]
      }
      set latency [dict get $cache $net]
      if {$latency eq ""} continue
      set error [expr {abs($latency + $buffer_delay - $target)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "no tree net within $max_distance um of $inst_name/$pin"
    }
    lappend plans [list $inst $pin $best $x $y [llength $latencies] $target $clock $root]
  }

  set buffers {}
  set index 0
  foreach plan $plans {
    lassign $plan inst pin net x y count target
    set output [add_clock_buffer macro_clock_$index $master $net $x $y]
    [$inst findITerm $pin] connect $output
    lappend buffers [$block findInst macro_clock_$index]
    incr index
  }

  # The added wire and the macro's pin load make the first choice late by a
  # few tens of ps, growing with the distance to the net's driver. That delay
  # is fitted as a line in the distance over all macros, and each buffer is
  # moved once to the net that the fit then favours.
  set cache [dict create]
  set samples {}
  foreach plan $plans {
    lassign $plan inst pin net x y count target clock root
    if {![dict exists $cache $net]} {
      dict set cache $net [net_latency $net $clock]
    }
    lassign [iterm_location [net_driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set latency [clock_latency [get_pins [$inst getName]/$pin] $clock]
    lappend samples [list $distance [expr {$latency - [dict get $cache $net]}]]
  }
  lassign [fit_line $samples] fixed per_micron
  puts [format "macro clocks: buffer and wire add %.1f ps plus %.2f ps per um" $fixed $per_micron]

  set moves {}
  foreach plan $plans buffer $buffers {
    lassign $plan inst pin net x y count target clock root
    set best $net
    set best_error ""
    foreach candidate [buffered_tree_nets $root] {
      set driver [net_driver $candidate]
      if {$driver eq "NULL" || [regexp {^(macro_)?clock_} [[$driver getInst] getName]]} continue
      lassign [iterm_location $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $max_distance} continue
      if {![dict exists $cache $candidate]} {
        dict set cache $candidate [net_latency $candidate $clock]
      }
      set candidate_latency [dict get $cache $candidate]
      if {$candidate_latency eq ""} continue
      set error [expr {abs($candidate_latency + $fixed + $per_micron * $distance - $target)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    lappend moves [list $buffer $best]
  }
  set report {}
  foreach plan $plans move $moves {
    lassign $plan inst pin net x y count target
    lassign $move buffer best
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    lappend report [list "[plain_name $inst]/$pin" [$best getName] $count $target]
  }
  return $report
}

# The first cell above a net that is not a tree buffer: a hand-placed
# buffer, a clock gate, a mux or the source port.
proc subtree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match clock_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      return [plain_name $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# least squares line through {x y} samples, as {offset slope}
proc fit_line {samples} {
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$spread == 0} {
    return [list [expr {$sum_y / $count}] 0.0]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
  return [list [expr {($sum_y - $slope * $sum_x) / $count}] $slope]
}

# Register and macro clock latency per clock and corner, midway between early
# and late, in ps from the clock's source pin, and the registers' latency at
# the slow corner for each subtree.
proc report_clock_tree {file} {
  set macro_cells [::clock_arrival::macros]
  set rows {}
  set groups [dict create]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    foreach corner {slow fast} {
      foreach kind {registers macros} {
        set values {}
        dict for {pin corners} $pins {
          set is_macro [expr {[[[$pin instance] cell] name] in $macro_cells}]
          if {$is_macro != ($kind eq "macros") || ![dict exists $corners $corner]} continue
          set latency [expr {[dict get $corners $corner] * 1e12}]
          lappend values $latency
          if {$corner eq "slow" && $kind eq "registers"} {
            set root [subtree_root [[sta::sta_to_db_pin $pin] getNet]]
            dict lappend groups [list $clock $root] $latency
          }
        }
        if {![llength $values]} continue
        lappend rows [latency_row [list $clock $corner $kind] $values]
      }
    }
  }
  set handle [open $file w]
  puts $handle [format "%-12s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
  puts $handle [join $rows \n]
  puts $handle ""
  puts $handle [format "%-12s %-56s %6s %8s %8s %8s %8s" clock "registers by subtree root, slow" count min mean max spread]
  foreach key [lsort [dict keys $groups]] {
    lassign $key clock root
    puts $handle [latency_row [list $clock $root] [dict get $groups $key]]
  }
  close $handle
}

proc latency_row {labels values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {[llength $labels] == 3} {
    return [format "%-12s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$labels [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  return [format "%-12s %-56s %6d %8.1f %8.1f %8.1f %8.1f" {*}$labels [llength $values] $low $mean $high [expr {$high - $low}]]
}
