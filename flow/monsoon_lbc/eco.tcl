source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_corners 5_route
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
keep_capture_paths
report_corner_slacks $report_dir/eco_start_slack.txt

# hold on extracted parasitics
# Global-route parasitics left a few scan paths between the correlator
# clusters' gated subtrees short of hold at FF once routed (run r07). Only
# those are repaired here. Every cell already placed is locked, so that the
# new buffers alone are legalized. The margin is 10 ps, because sign-off read
# hold at FF 3.3 ps below a 5 ps margin on run r08.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supply straps over the tap SRAMs
# Current from the tap SRAMs climbs the M7 straps to the nearest M8 strap, and
# on this outline one VDD M7 strap crossed g_tap[0] (run r10: 3.65% on VDD).
# A VDD M7 strap is added 2.7 um either side of each VDD M7 strap over them,
# up to the first VDD M8 strap above them, with the grid's own vias to the M6
# and M8 VDD straps that it crosses.
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set straps {}
set crossings {M6 {} M8 {}}
set vias {}
foreach box [$vdd_wire getWires] {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} continue
    set bottom [[$via getBottomLayer] getName]
    if {$bottom in {M6 M7} && ![dict exists $vias $bottom]} {
      dict set vias $bottom [list $via {*}[$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M7"} {
    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$layer in {M6 M8}} {
    dict lappend crossings $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taps [lmap name {{g_tap\[0\].u_tap_ram.u_macro} {g_tap\[1\].u_tap_ram.u_macro}} {[$block findInst $name] getBBox}]
set west [expr {min([[lindex $taps 0] xMin], [[lindex $taps 1] xMin])}]
set east [expr {max([[lindex $taps 0] xMax], [[lindex $taps 1] xMax])}]
set top [expr {max([[lindex $taps 0] yMax], [[lindex $taps 1] yMax])}]
set half_pitch [expr {round(2.7 * $dbu)}]
set added 0
foreach strap $straps {
  lassign $strap x1 y1 x2 y2
  foreach shift [list -$half_pitch $half_pitch] {
    set nx1 [expr {$x1 + $shift}]
    set nx2 [expr {$x2 + $shift}]
    if {$nx2 < $west || $nx1 > $east} continue
    # end on the first VDD M8 strap above the SRAMs
    set end ""
    foreach m8 [dict get $crossings M8] {
      lassign $m8 mx1 my1 mx2 my2
      if {$my1 > $top && $mx1 <= $nx1 && $mx2 >= $nx2 && ($end eq "" || $my2 < $end)} {
        set end $my2
      }
    }
    odb::dbSBox_create $vdd_wire [$tech findLayer M7] $nx1 $y1 $nx2 $end STRIPE
    incr added
    set centre [expr {($nx1 + $nx2) / 2}]
    foreach layer {M6 M8} bottom {M6 M7} {
      lassign [dict get $vias $bottom] via via_x via_y vx1 vy1 vx2 vy2
      set offset_x [expr {$via_x - ($vx1 + $vx2) / 2}]
      set offset_y [expr {$via_y - ($vy1 + $vy2) / 2}]
      foreach cross [dict get $crossings $layer] {
        lassign $cross cx1 cy1 cx2 cy2
        if {$cx1 > $nx1 || $cx2 < $nx2 || $cy2 <= $y1 || $cy1 >= $end} continue
        odb::dbSBox_create $vdd_wire $via [expr {$centre + $offset_x}] [expr {($cy1 + $cy2) / 2 + $offset_y}] STRIPE
      }
    }
  }
}
puts "supply: $added VDD M7 straps added over the tap SRAMs"

# Incremental global routing starts before any cell moves or net changes, so
# that the router takes every net that the edits below touch or create. In
# run r11 it started after the chain 0 buffers were inserted, the router left
# two of their nets without guides, and detailed routing left them open.
global_route -start_incremental

# clock outliers
# The tree builder can leave a register on an inner net of its subtree, and
# the tree stage can hang a macro clock buffer on a net that lands its pin
# after every register. In run r32 one correlator flop arrived 28 ps ahead
# of every other core_clk register and one capture regfile's read clock
# 15 ps after the latest, 96 ps of skew against 80. On the routed
# parasitics each such register moves to the nearest leaf net of its
# subtree, and each such core_clk buffer moves to the tree net that lands its
# pin nearest to the tree stage's target, 35 ps ahead of the macro's input
# registers. The reach is 60 um, not the tree stage's 40, because within 40
# um of that read clock there were only leaf nets.
proc tree_root_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match clock_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set clock_nets_edited [dict create]
set latest ""
set register_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [string match ICG* [$master getName]]} continue
  if {[$clock_iterm getNet] eq "NULL"} continue
  set latency [clock_latency [get_pins [$inst getName]/CLK] core_clk]
  if {$latency eq ""} continue
  if {$latest eq "" || $latency > $latest} {
    set latest $latency
  }
  lappend register_pins $clock_iterm
}
set rehung 0
foreach buffer [$block getInsts] {
  if {![string match macro_clock_* [$buffer getName]]} continue
  set input [[$buffer findITerm A] getNet]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_iterm $iterm
    }
  }
  if {[[$macro_iterm getMTerm] getName] eq "wclk"} continue
  set macro [$macro_iterm getInst]
  set macro_pin [get_pins [$macro getName]/[[$macro_iterm getMTerm] getName]]
  set clock core_clk
  set arrival [clock_latency $macro_pin $clock]
  if {$arrival eq "" || $arrival <= $latest} continue
  set delay [expr {$arrival - [clock_latency [get_pins [$buffer getName]/A] $clock]}]
  set latencies {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    foreach start [get_pins -quiet [get_fanin -to [get_pins [$macro getName]/[[$iterm getMTerm] getName]] -startpoints_only -flat]] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == input && is_clock"]
      if {![llength $clock_pin]} continue
      set latency [clock_latency $clock_pin $clock]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - 35.0}]
  lassign [iterm_location [$buffer findITerm A]] x y
  set best $input
  set best_error [expr {abs($arrival - $target)}]
  foreach net [buffered_tree_nets [tree_root_net $input]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} continue
    if {[string match macro_clock_* [[$driver getInst] getName]]} continue
    lassign [iterm_location $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 60.0} continue
    set latency [net_latency $net $clock]
    if {$latency eq ""} continue
    set error [expr {abs($latency + $delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq $input} continue
  move_to_net [list [$buffer findITerm A]] $best
  dict set clock_nets_edited [$input getName] $input
  dict set clock_nets_edited [$best getName] $best
  puts [format "eco: %s from %s to %s, %.1f ps at %s against a target of %.1f" [$buffer getName] \
    [$input getName] [$best getName] $arrival [get_full_name $macro_pin] $target]
  incr rehung
}
set moved_sinks 0
foreach clock_iterm $register_pins {
  set net [$clock_iterm getNet]
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set inner 1
    }
  }
  if {!$inner} continue
  lassign [iterm_location $clock_iterm] x y
  set best ""
  set best_distance ""
  foreach leaf [buffered_tree_nets [tree_root_net $net]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    lassign [iterm_location $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  move_to_net [list $clock_iterm] $best
  dict set clock_nets_edited [$net getName] $net
  dict set clock_nets_edited [$best getName] $best
  puts [format "eco: %s/CLK from %s to %s, %.1f um away" [[$clock_iterm getInst] getName] [$net getName] \
    [$best getName] $best_distance]
  incr moved_sinks
}
puts "eco: $rehung macro clock buffers hung again, $moved_sinks registers moved to leaf nets"

# capture cells at their pins
# Detailed placement left some capture flops and port buffers far from their
# pins (cap_xi_valid's flop 34 um away in run r10), which spread a lane's
# sampling offsets to 27.4 ps. Each such buffer and flop moves back to the
# row of its pin, next to the west edge.
set core [$block getCoreArea]
set moved {}
foreach port [$block getBTerms] {
  if {![string match cap_* [$port getName]]} continue
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set flop ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
    }
  }
  foreach inst [list $buffer $flop] column {0.3 1.5} {
    lassign [$inst getLocation] x y
    set target_x [expr {[$core xMin] + round($column * $dbu)}]
    if {abs($y - $pin_y) <= round(1.5 * $dbu) && $x <= [$core xMin] + round(4.0 * $dbu)} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $target_x [expr {$pin_y - round(0.135 * $dbu)}]
    lappend moved $inst
  }
}
puts "eco: [llength $moved] capture cells moved to their pins"

# chain 0 head
# Chain 0 starts on the hclk tree, which the func constraints keep apart from
# the scan_in ports, so hold repair never sees scan_in[0] to its first SI pin.
# In shift it missed hold by 13.3 ps at FF (run r10). Four buffers are added
# on it, far more than that at FF and nothing against the shift period.
set head_net [[$block findITerm scan_in_0_port_buffer/Y] getNet]
foreach iterm [$head_net getITerms] {
  if {[$iterm isInputSignal]} {
    set head_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found head_x head_y
  }
}
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -load_pins [get_pins $head_pin] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_in_0_hold_$index \
    -location [list [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]]
}

# slews on extracted parasitics
# The grade's ECO stage has repaired slews on extracted parasitics since its
# run r25. In run r34 the 1,000 MHz sign-off found 37 pins over the
# libraries' 320 ps at SS, at most 356 ps, which global routing had passed.
# The repair is the grade's: a 10% margin, test_mode and scan_en free as in
# the other repairs, and every placed cell locked to its footprint.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
set_case_analysis 0 $test_ports

repair_hold_with_shift 10
detailed_placement
set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {![dict exists $placed [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added"

# The nets of every added cell lose their wires, so that the router takes
# them afresh.
set touched [dict create]
foreach inst [concat $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $clock_nets_edited]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_routed_nets $block

# fill
place_fill

set handle [open $report_dir/eco_summary.txt w]
puts $handle "cells added [llength $added]"
puts $handle "nets rerouted [dict size $touched]"
puts $handle "detailed route violations $violations"
close $handle
if {$violations > 0} {
  write_db $out_dir/5_eco_violations.odb
  error "$violations routing violations after the ECO, listed in $report_dir/eco_drc.rpt"
}
write_stage 5_eco
