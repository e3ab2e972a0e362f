source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
package require json
set_thread_count $threads

# release 1.0's final database with its parasitics
set release $::env(ECO_RELEASE)
set ::clock_tree_built 1
read_db $release/6_final.odb
read_corners
watch_exceptions
read_constraints $sdc(func)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $release/6_final.spef
}
keep_capture_paths
report_corner_slacks $report_dir/eco_start_slack.txt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
set registers [eco_registers]

# Incremental global routing starts before any cell is added or any net
# changes, so that the router takes every net that the edits touch.
global_route -start_incremental

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# nets that the change reads
source $out_dir/eco_taps.tcl
lassign $eco_tap(register_read) tap_name tap_polarity
if {$tap_polarity ne "true"} {
  error "eco: the register read tap $tap_name is inverted, and the cone expects it true"
}
set register_read_net [eco_find_net $tap_name]

# mask flops
# They hang on the ungated core_clk leaf of writer_timeout_seen, whose
# registered timeout loads them, and share its scan enable net.
set anchor [eco_register $registers u_sequencer.writer_timeout_seen]
set clock_net [eco_pin_net $anchor CLK]
set enable_net [eco_pin_net $anchor SE]
set flops {}
foreach bit {0 1} {
  set flop [odb::dbInst_create $block [$anchor getMaster] "u_sequencer.stall_mask\\\[$bit\\\]\$_DFFE_PP_"]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  set mask_net($bit) [odb::dbNet_create $block "eco_stall_mask_n_$bit"]
  [$flop findITerm QN] connect $mask_net($bit)
  set mask_next($bit) [odb::dbNet_create $block "eco_stall_mask_next_$bit"]
  [$flop findITerm D] connect $mask_next($bit)
  lappend flops $flop
}

# The read data flops of STATUS[13:12] take the new term ORed into their old
# next state, so their D pins move to the cone's outputs.
foreach bit {0 1} {
  set flop [eco_register $registers "u_regs.ack_rdata\[[expr {12 + $bit}]\]"]
  set read_old($bit) [eco_pin_net $flop D]
  set read_next($bit) [odb::dbNet_create $block "eco_read_data_next_$bit"]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $read_next($bit)
}

# port nets of the cone
set port_nets [dict create]
for {set channel 0} {$channel < 2} {incr channel} {
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_nets "stall_count_n [expr {16 * $channel + $bit}]" \
      [eco_pin_net [eco_register $registers "u_coef_writer.g_channel\[$channel\].stall_count\[$bit\]"] QN]
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set port_nets "coef_timeout_n $bit" [eco_pin_net [eco_register $registers "u_regs.coef_timeout\[$bit\]"] QN]
}
dict set port_nets "timeout_seen_n 0" [eco_pin_net $anchor QN]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port_nets "outcome_n $bit" [eco_pin_net [eco_register $registers "u_sequencer.outcome\[$bit\]"] QN]
}
dict set port_nets "register_read 0" $register_read_net
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set port_nets "req_addr_n [expr {$bit - 2}]" [eco_pin_net [eco_register $registers "u_ahb_slave.req_addr\[$bit\]"] QN]
}
foreach bit {0 1} {
  dict set port_nets "stall_mask_n $bit" $mask_net($bit)
  dict set port_nets "read_data $bit" $read_old($bit)
  dict set port_nets "stall_mask_next $bit" $mask_next($bit)
  dict set port_nets "read_data_next $bit" $read_next($bit)
}

# cone cells from the mapped netlist
set handle [open $out_dir/eco_cone.json]
set cone [dict get [json::json2dict [read $handle]] modules coef_stall_cone]
close $handle
set bit_nets [dict create]
dict for {port description} [dict get $cone ports] {
  set index 0
  foreach bit [dict get $description bits] {
    if {![dict exists $port_nets "$port $index"]} {
      error "eco: cone port $port\[$index\] has no net"
    }
    dict set bit_nets $bit [dict get $port_nets "$port $index"]
    incr index
  }
}
set added {}
set count 0
dict for {name cell} [dict get $cone cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master "eco_coef_stall_$count"]
  incr count
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![string is integer $bit]} {
      error "eco: cone cell $name has a constant on $pin"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block "eco_coef_stall_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
  lappend added $inst
}
puts "eco: [llength $added] cone cells and [llength $flops] flops added"

# placement next to the logic
# Each new cell moves to the mean of the nets on its signal pins, and a net
# sits at the mean of its start cells' pins and of its new cells, until the
# cells settle. Clock and scan enable pins do not pull.
set movable [concat $flops $added]
set fixed_position [dict create]
set cell_position [dict create]
lassign [eco_centre $anchor] anchor_x anchor_y
foreach inst $movable {
  dict set cell_position [$inst getName] [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set net_x 0.0
      set net_y 0.0
      set members 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $cell_position [$other_inst getName]]} {
          lassign [dict get $cell_position [$other_inst getName]] px py
        } else {
          lassign [eco_centre $other_inst] px py
        }
        set net_x [expr {$net_x + $px}]
        set net_y [expr {$net_y + $py}]
        incr members
      }
      if {$members} {
        set sum_x [expr {$sum_x + $net_x / $members}]
        set sum_y [expr {$sum_y + $net_y / $members}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $cell_position [$inst getName]]
    }
  }
  set cell_position $next
}
foreach inst $movable {
  lassign [dict get $cell_position [$inst getName]] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# scan stitching
# Release 1.0's chains 0 and 4 hold 1,106 flops and the others 1,107, so one
# mask flop goes into each of those two, which keeps every chain within
# 1,107. Each is put ahead of the flop of its own clock tree that adds the
# least wire, and that flop's SI moves to the mask flop's QN. A flop that a
# lockup latch feeds is left out, so that the chain changes tree as before.
set chains [eco_read_scan_chains $release/scan_chains.txt]
set root [scan_clock_root $anchor]
set choices {}
foreach flop $flops {
  lassign [dict get $cell_position [$flop getName]] fx fy
  foreach chain {0 4} {
    set best ""
    foreach entry [dict get $chains $chain] {
      lassign $entry name next_root direct
      if {$next_root ne $root || !$direct} continue
      set next [eco_register $registers $name]
      set feed [eco_pin_net $next SI]
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      lassign [eco_centre $next] nx ny
      lassign [eco_centre $driver] dx dy
      set cost [expr {abs($fx - $nx) + abs($fy - $ny) + abs($fx - $dx) + abs($fy - $dy) - abs($nx - $dx) - abs($ny - $dy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $next]
      }
    }
    if {$best eq ""} {
      error "eco: chain $chain has no flop on the tree of [plain_name $flop]"
    }
    dict set choices [$flop getName] $chain $best
  }
}
lassign $flops first second
set straight [expr {[lindex [dict get $choices [$first getName] 0] 0] + [lindex [dict get $choices [$second getName] 4] 0]}]
set crossed [expr {[lindex [dict get $choices [$first getName] 4] 0] + [lindex [dict get $choices [$second getName] 0] 0]}]
set assignment [expr {$straight <= $crossed ? [list $first 0 $second 4] : [list $first 4 $second 0]}]
set scan_pins {}
foreach {flop chain} $assignment {
  set next [lindex [dict get $choices [$flop getName] $chain] 1]
  set feed [eco_pin_net $next SI]
  [$flop findITerm SI] connect $feed
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $mask_net([expr {$flop eq $first ? 0 : 1}])
  lappend scan_pins "[$flop getName]/SI" "[$next getName]/SI"
  puts "eco: [plain_name $flop] into chain $chain ahead of [plain_name $next]"
}

# hold on the new scan links and on the mask flops' own loop
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_buffers 0
set index 0
foreach pin [concat $scan_pins [lmap flop $flops {string cat [$flop getName] /D}]] {
  incr hold_buffers [eco_repair_pin_hold $pin $hold_margin eco_hold_$index 2]
  incr index
}
puts "eco: $hold_buffers hold buffers"

# Fill is taken out only around the new cells, 1.5 um either side and one row
# above and below, so that the rest of the fill stays as released.
set windows {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend windows [eco_centre $inst]
  }
}
set cleared [eco_clear_fill $windows [dbu 1.5] [dbu 0.4]]
puts "eco: $cleared fill cells removed around the new cells"

detailed_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}

# The nets on every new cell's pins lose their wires, so that the router
# takes them afresh. The read data flops' old D nets are among them, since
# the cone reads them.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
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

place_fill

set handle [open $report_dir/eco_summary.txt w]
puts $handle "cells added [llength $new_cells]"
puts $handle "flops added [llength $flops]"
puts $handle "cone cells [llength $added]"
puts $handle "hold buffers $hold_buffers"
puts $handle "fill cells removed $cleared"
puts $handle "nets rerouted [dict size $touched]"
puts $handle "detailed route violations $violations"
close $handle
if {$violations > 0} {
  write_db $out_dir/5_eco_violations.odb
  error "$violations routing violations after the ECO, listed in $report_dir/eco_drc.rpt"
}
eco_write_scan_chains 8 $out_dir/scan_chains.txt
write_stage 5_eco
